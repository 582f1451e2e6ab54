// Full-rate transport register
module ddp_top_skid #(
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

  reg              main_valid;
  reg              skid_valid;
  reg              ready;
  wire [WIDTH-1:0] main_data;
  wire [WIDTH-1:0] skid_data;

  wire in_take;
  wire out_take;
  wire main_load;
  wire skid_load;
  wire skid_next;

  // The skid entry catches the word that was already on its way when the
  // output stalled, so in_ready can come from a flop at full rate.
  assign in_take = in_valid & ready;
  assign out_take = main_valid & out_ready;
  assign main_load = skid_valid ? out_take : in_take & (~main_valid | out_take);
  assign skid_load = in_take & main_valid & ~out_take;
  assign skid_next = skid_load | (skid_valid & ~out_take);

  // Ready is a flop that is low in reset, so that the slice can't hand over
  // a word that the reset then drops.
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~out_take);
      skid_valid <= skid_next;
      ready <= ~skid_next;
    end
  end

  // Main entry
  ddp_top_bank #(.WIDTH(WIDTH)) u_main (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (main_load),
    .in_data (skid_valid ? skid_data : in_data),
    .data    (main_data)
  );

  // Skid entry
  ddp_top_bank #(.WIDTH(WIDTH)) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (skid_load),
    .in_data (in_data),
    .data    (skid_data)
  );

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
