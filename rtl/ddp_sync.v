// Two-flop synchronizer
module ddp_sync (
  input  clk,
  input  d,
  output q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
