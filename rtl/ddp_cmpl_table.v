// Open-record table
module ddp_cmpl_table (
  input        clk,
  input        rst_n,
  input        scan_en,
  input  [6:0] read_flow,
  output       read_open,
  output [8:0] read_slot,
  input        set,
  input        clear,
  input  [6:0] write_flow,
  input  [8:0] write_slot,
  input  [3:0] sweep
);

  wire [127:0]  read_select;
  wire [127:0]  write_select;
  wire [127:0]  open_flat;
  wire [1151:0] slot_columns;

  assign read_select = 128'd1 << read_flow;
  assign write_select = 128'd1 << write_flow;

  // One entry per flow
  genvar f;
  genvar b;
  generate
    for (f = 0; f < 128; f = f + 1) begin : g_flow
      wire      slot_clk;
      reg [8:0] slot;
      reg       open;
      wire      swept;

      ddp_clock_gate u_gate (
        .clk       (clk),
        .enable    (set & write_select[f]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot <= write_slot;
      end

      // A sweep closes records in the quarter of the queue just read
      assign swept = sweep[slot[8:7]];

      always @(posedge clk) begin
        if (!rst_n)
          open <= 1'b0;
        else if (set & write_select[f])
          open <= 1'b1;
        else if ((clear & write_select[f]) | swept)
          open <= 1'b0;
      end

      assign open_flat[f] = open;
      for (b = 0; b < 9; b = b + 1) begin : g_bit
        assign slot_columns[b*128 + f] = slot[b];
      end
    end
  endgenerate

  // Read port
  assign read_open = |(open_flat & read_select);

  generate
    for (b = 0; b < 9; b = b + 1) begin : g_read
      assign read_slot[b] = |(slot_columns[b*128 +: 128] & read_select);
    end
  endgenerate

endmodule
