// Transport register
module ddp_top_transport #(
  parameter WIDTH = 128
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  output             in_ready,
  input  [WIDTH-1:0] in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg full;

  wire load;

  // Take a word only when empty, which halves the rate and keeps ready a flop
  assign load = in_valid & ~full;

  always @(posedge clk) begin
    if (!rst_n)
      full <= 1'b0;
    else if (full)
      full <= ~out_ready;
    else
      full <= in_valid;
  end

  ddp_top_bank #(.WIDTH(WIDTH)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .in_data (in_data),
    .data    (out_data)
  );

  assign in_ready = ~full;
  assign out_valid = full;

endmodule
