// Gated register bank
module ddp_top_bank #(
  parameter WIDTH = 64
) (
  input                  clk,
  input                  scan_en,
  input                  load,
  input      [WIDTH-1:0] in_data,
  output reg [WIDTH-1:0] data
);

  wire bank_clk;

  ddp_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always @(posedge bank_clk) begin
    data <= in_data;
  end

endmodule
