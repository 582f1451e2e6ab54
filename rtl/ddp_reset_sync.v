// Reset synchronizer
module ddp_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg async_stage1;
  reg async_stage2;
  reg sync_stage1;
  reg sync_stage2;

  // Assert at once, release on the clock
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_stage1 <= 1'b0;
      async_stage2 <= 1'b0;
    end else begin
      async_stage1 <= 1'b1;
      async_stage2 <= async_stage1;
    end
  end

  // Delay the assertion by two plain flops so that the synchronous resets
  // downstream see it on a clock edge, never as an asynchronous event.
  always @(posedge clk) begin
    sync_stage1 <= async_stage2;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
