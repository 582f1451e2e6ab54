// Behavioural model of fakeram7_128x64
`include "tb/models/ddp_sram_backdoor.svh"

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  import ddp_sram_backdoor::*;

  parameter BITS = 64;
  parameter WORD_DEPTH = 128;
  parameter ADDR_WIDTH = 7;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer j;

  always @(posedge clk) begin
    if (ce_in) begin
      // Unknown control corrupts the array
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < WORD_DEPTH; j = j + 1)
          mem[j] <= {BITS{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      // Read before write
      rd_out <= mem[addr_in];
    end else begin
      // No read without ce_in
      rd_out <= {BITS{1'bx}};
    end
  end

  // Invert the bits that the bench asks for, between clock edges
  string path;

  initial path = $sformatf("%m");

  always @(requests) begin
    if (is_target(path) && address < WORD_DEPTH) begin
      mem[address[ADDR_WIDTH-1:0]] <= mem[address[ADDR_WIDTH-1:0]] ^ flips[BITS-1:0];
      hits = hits + 1;
    end
  end

endmodule
