// Core reset synchronizer of the top, with one copy of its last stage for
// each group of the top's loads
//
// The top's synchronous reset reaches every register of the L in one cycle.
// From a single last stage, placed where the partitions' rst_n pins are
// reached, the reset of the context port's registers ran from the west end
// of the strip to the north band and back into the hub (688 ps of data in
// the run 15 dev top, -120.0 ps). Each copy of the last stage takes the same
// stage before it and so holds the same value in every cycle; the placer
// stands each copy beside its own loads. The copies are kept apart from
// synthesis's merging of equal flops.
module ddp_top_reset_sync #(
  parameter COPIES = 1
) (
  input                clk,
  input                rst_n_in,
  input                test_mode,
  output [COPIES-1:0]  rst_n_out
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

  // Hold the copies low for three edges at least, so that the top is still
  // in reset at the first edge at which the partitions' own synchronizers
  // reset them, also after a pulse of rst_n shorter than a cycle.
  wire sync_held = sync_stage1 & sync_stage2;

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : sync_copy
      reg sync_stage2;

      (* keep *)
      always @(posedge clk)
        sync_stage2 <= sync_held;

      assign rst_n_out[copy] = test_mode ? rst_n_in : sync_stage2;
    end
  endgenerate

endmodule
