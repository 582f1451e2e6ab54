// Top level whose dsc1_ready flop has no reset
module ddp_top (
  input          clk,
  input          pclk,
  input          rst_n,
  input          presetn,
  input          dsc0_valid,
  output reg     dsc0_ready,
  input  [127:0] dsc0_data,
  input          dsc1_valid,
  output reg     dsc1_ready,
  input  [127:0] dsc1_data,
  output         dma_valid,
  input          dma_ready,
  output [127:0] dma_data,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_data,
  input          ctx_req_valid,
  output reg     ctx_req_ready,
  input  [127:0] ctx_req_data,
  output         ctx_rsp_valid,
  input          ctx_rsp_ready,
  output [127:0] ctx_rsp_data,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output reg     apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  assign dma_valid = 1'b0;
  assign dma_data = 128'd0;
  assign cpl_valid = 1'b0;
  assign cpl_data = 64'd0;
  assign ctx_rsp_valid = 1'b0;
  assign ctx_rsp_data = 128'd0;
  assign apb_prdata = 32'd0;
  assign apb_pslverr = 1'b0;
  assign scan_out = 16'd0;

  always @(posedge clk) begin
    dsc0_ready <= rst_n;
    ctx_req_ready <= rst_n;
  end

  // Keep the ready's own value, so that it stays unknown until a descriptor
  always @(posedge clk)
    dsc1_ready <= dsc1_ready | dsc1_valid;

  always @(posedge pclk)
    apb_pready <= presetn & apb_psel & apb_penable & ~apb_pready;

endmodule
