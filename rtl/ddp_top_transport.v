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
  reg ready;

  wire load;
  wire full_next;

  // Take a word only when empty, which halves the rate and keeps ready a flop
  assign load = in_valid & ready;
  assign full_next = full ? ~out_ready : load;

  // Ready is a flop that is low in reset, so that the slice can't hand over
  // a word that the reset then drops.
  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      ready <= 1'b0;
    end else begin
      full <= full_next;
      ready <= ~full_next;
    end
  end

  ddp_top_bank #(.WIDTH(WIDTH)) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .in_data (in_data),
    .data    (out_data)
  );

  assign in_ready = ready;
  assign out_valid = full;

endmodule
