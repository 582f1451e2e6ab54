// Mammatus-DDP top level
module ddp_top (
  input          clk,
  input          pclk,
  input          rst_n,
  input          presetn,
  input          dsc0_valid,
  output         dsc0_ready,
  input  [127:0] dsc0_data,
  input          dsc1_valid,
  output         dsc1_ready,
  input  [127:0] dsc1_data,
  output         dma_valid,
  input          dma_ready,
  output [127:0] dma_data,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_data,
  input          ctx_req_valid,
  output         ctx_req_ready,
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
  output         apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Copies of the synchronized core reset, one for each group of loads
  localparam RST_PARTITIONS = 0;   // the partitions and u_core_state_sync
  localparam RST_DELAY      = 1;   // partition_reset_delay
  localparam RST_INGRESS0   = 2;
  localparam RST_INGRESS1   = 3;
  localparam RST_ARBITER0   = 4;   // to 7, one for each arbiter
  localparam RST_TRANSPORT2 = 8;   // req, cmd and rsp transports of u_slice2
  localparam RST_TRANSPORT3 = 11;  // and of u_slice3
  localparam RST_CTX_PORT   = 14;
  localparam RST_CTX_HUB    = 15;
  localparam RST_REGS       = 16;
  localparam RST_COPIES     = 17;

  wire [RST_COPIES-1:0] core_rst_n;
  wire         apb_rst_n;
  wire         core_active;
  reg  [3:0]   partition_reset_delay;
  wire         partitions_up;

  wire [3:0]   hold_valid0;
  wire [3:0]   hold_waiting0;
  wire [339:0] hold_data0;
  wire [3:0]   hold_taken0;
  wire [3:0]   hold_valid1;
  wire [3:0]   hold_waiting1;
  wire [339:0] hold_data1;
  wire [3:0]   hold_taken1;

  wire [3:0]   arbiter_valid;
  wire [3:0]   arbiter_ready;
  wire [511:0] arbiter_data;

  wire [3:0]   context_valid;
  wire [117:0] context_data;
  wire         context_last;
  wire [3:0]   context_taken;

  wire [3:0]   slice_req_valid;
  wire [3:0]   slice_req_ready;
  wire [511:0] slice_req_data;
  wire [3:0]   slice_cmd_valid;
  wire [3:0]   slice_cmd_ready;
  wire [511:0] slice_cmd_data;
  wire [3:0]   slice_rsp_valid;
  wire [3:0]   slice_rsp_ready;
  wire [255:0] slice_rsp_data;
  wire [31:0]  slice_scan_out;

  wire [3:0]   cmpl_cmd_valid;
  wire [3:0]   cmpl_cmd_ready;
  wire [511:0] cmpl_cmd_data;
  wire [117:0] far_req_data2;
  wire [117:0] far_req_data3;
  wire [119:0] far_cmd_data2;
  wire [119:0] far_cmd_data3;
  wire [7:0]   cmpl_scan_out;

  wire [3:0]   hub_rsp_valid;
  wire [3:0]   hub_rsp_ready;
  wire [135:0] hub_rsp_data;

  wire         word_valid;
  wire [2:0]   word_index;
  wire [117:0] word_data;
  wire         answer_valid;
  wire [44:0]  answer_data;
  wire         hub_busy;

  wire         evt_valid;
  wire [8:0]   evt_handle;

  wire [3:0]   exc_valid;
  wire [11:0]  exc_code;
  wire [3:0]   slice_ecc_fix;
  wire         cmpl_ecc_fix;
  wire         cmpl_ecc_err;
  wire [3:0]   slice_inj_arm;
  wire [1:0]   slice_inj_group;
  wire         slice_inj_double;
  wire         cmpl_inj_arm;
  wire [1:0]   cmpl_inj_slice;
  wire         cmpl_inj_double;

  wire         request;
  wire [11:0]  request_addr;
  wire         request_write;
  wire [31:0]  request_wdata;
  wire         ack;
  wire [31:0]  response_rdata;
  wire         response_error;

  // Reset synchronizers
  ddp_top_reset_sync #(.COPIES(RST_COPIES)) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ddp_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Carry the core reset state into pclk
  ddp_reset_sync u_core_state_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n[RST_PARTITIONS]),
    .test_mode (test_mode),
    .rst_n_out (core_active)
  );

  // Delay the port readies
  // Each partition synchronizes core_rst_n again and leaves reset four cycles
  // after the top, so the descriptor and context readies wait as long.
  always @(posedge clk) begin
    if (!core_rst_n[RST_DELAY])
      partition_reset_delay <= 4'b0000;
    else
      partition_reset_delay <= {partition_reset_delay[2:0], 1'b1};
  end

  assign partitions_up = partition_reset_delay[3];

  // Descriptor ports
  ddp_top_ingress_port u_ingress0 (
    .clk          (clk),
    .rst_n        (core_rst_n[RST_INGRESS0]),
    .scan_en      (scan_en),
    .ready_enable (partitions_up),
    .dsc_valid    (dsc0_valid),
    .dsc_ready    (dsc0_ready),
    .dsc_data     (dsc0_data[86:0]),
    .hold_valid   (hold_valid0),
    .hold_waiting (hold_waiting0),
    .hold_data    (hold_data0),
    .hold_taken   (hold_taken0)
  );

  ddp_top_ingress_port u_ingress1 (
    .clk          (clk),
    .rst_n        (core_rst_n[RST_INGRESS1]),
    .scan_en      (scan_en),
    .ready_enable (partitions_up),
    .dsc_valid    (dsc1_valid),
    .dsc_ready    (dsc1_ready),
    .dsc_data     (dsc1_data[86:0]),
    .hold_valid   (hold_valid1),
    .hold_waiting (hold_waiting1),
    .hold_data    (hold_data1),
    .hold_taken   (hold_taken1)
  );

  // Slice request arbiters
  ddp_top_arbiter #(.SLICE(2'd0)) u_arbiter0 (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_ARBITER0]),
    .port0_valid   (hold_valid0[0]),
    .port0_waiting (hold_waiting0[0]),
    .port0_data    (hold_data0[84:0]),
    .port0_taken   (hold_taken0[0]),
    .port1_valid   (hold_valid1[0]),
    .port1_waiting (hold_waiting1[0]),
    .port1_data    (hold_data1[84:0]),
    .port1_taken   (hold_taken1[0]),
    .context_valid (context_valid[0]),
    .context_data  (context_data),
    .context_last  (context_last),
    .context_taken (context_taken[0]),
    .req_valid     (arbiter_valid[0]),
    .req_ready     (arbiter_ready[0]),
    .req_data      (arbiter_data[127:0])
  );

  ddp_top_arbiter #(.SLICE(2'd1)) u_arbiter1 (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_ARBITER0 + 1]),
    .port0_valid   (hold_valid0[1]),
    .port0_waiting (hold_waiting0[1]),
    .port0_data    (hold_data0[169:85]),
    .port0_taken   (hold_taken0[1]),
    .port1_valid   (hold_valid1[1]),
    .port1_waiting (hold_waiting1[1]),
    .port1_data    (hold_data1[169:85]),
    .port1_taken   (hold_taken1[1]),
    .context_valid (context_valid[1]),
    .context_data  (context_data),
    .context_last  (context_last),
    .context_taken (context_taken[1]),
    .req_valid     (arbiter_valid[1]),
    .req_ready     (arbiter_ready[1]),
    .req_data      (arbiter_data[255:128])
  );

  ddp_top_arbiter #(.SLICE(2'd2)) u_arbiter2 (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_ARBITER0 + 2]),
    .port0_valid   (hold_valid0[2]),
    .port0_waiting (hold_waiting0[2]),
    .port0_data    (hold_data0[254:170]),
    .port0_taken   (hold_taken0[2]),
    .port1_valid   (hold_valid1[2]),
    .port1_waiting (hold_waiting1[2]),
    .port1_data    (hold_data1[254:170]),
    .port1_taken   (hold_taken1[2]),
    .context_valid (context_valid[2]),
    .context_data  (context_data),
    .context_last  (context_last),
    .context_taken (context_taken[2]),
    .req_valid     (arbiter_valid[2]),
    .req_ready     (arbiter_ready[2]),
    .req_data      (arbiter_data[383:256])
  );

  ddp_top_arbiter #(.SLICE(2'd3)) u_arbiter3 (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_ARBITER0 + 3]),
    .port0_valid   (hold_valid0[3]),
    .port0_waiting (hold_waiting0[3]),
    .port0_data    (hold_data0[339:255]),
    .port0_taken   (hold_taken0[3]),
    .port1_valid   (hold_valid1[3]),
    .port1_waiting (hold_waiting1[3]),
    .port1_data    (hold_data1[339:255]),
    .port1_taken   (hold_taken1[3]),
    .context_valid (context_valid[3]),
    .context_data  (context_data),
    .context_last  (context_last),
    .context_taken (context_taken[3]),
    .req_valid     (arbiter_valid[3]),
    .req_ready     (arbiter_ready[3]),
    .req_data      (arbiter_data[511:384])
  );

  // Near slices
  assign slice_req_valid[0] = arbiter_valid[0];
  assign arbiter_ready[0] = slice_req_ready[0];
  assign slice_req_data[127:0] = arbiter_data[127:0];
  assign cmpl_cmd_valid[0] = slice_cmd_valid[0];
  assign slice_cmd_ready[0] = cmpl_cmd_ready[0];
  assign cmpl_cmd_data[127:0] = slice_cmd_data[127:0];
  assign hub_rsp_valid[0] = slice_rsp_valid[0];
  assign slice_rsp_ready[0] = hub_rsp_ready[0];
  assign hub_rsp_data[33:0] = {slice_rsp_data[41:40], slice_rsp_data[31:0]};

  assign slice_req_valid[1] = arbiter_valid[1];
  assign arbiter_ready[1] = slice_req_ready[1];
  assign slice_req_data[255:128] = arbiter_data[255:128];
  assign cmpl_cmd_valid[1] = slice_cmd_valid[1];
  assign slice_cmd_ready[1] = cmpl_cmd_ready[1];
  assign cmpl_cmd_data[255:128] = slice_cmd_data[255:128];
  assign hub_rsp_valid[1] = slice_rsp_valid[1];
  assign slice_rsp_ready[1] = hub_rsp_ready[1];
  assign hub_rsp_data[67:34] = {slice_rsp_data[105:104], slice_rsp_data[95:64]};

  // Transport registers of the far slices
  ddp_top_transport #(.WIDTH(118)) u_req_transport2 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT2]),
    .scan_en   (scan_en),
    .in_valid  (arbiter_valid[2]),
    .in_ready  (arbiter_ready[2]),
    .in_data   ({arbiter_data[383:382], arbiter_data[371:256]}),
    .out_valid (slice_req_valid[2]),
    .out_ready (slice_req_ready[2]),
    .out_data  (far_req_data2)
  );

  ddp_top_skid #(.WIDTH(120)) u_cmd_transport2 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT2 + 1]),
    .scan_en   (scan_en),
    .in_valid  (slice_cmd_valid[2]),
    .in_ready  (slice_cmd_ready[2]),
    .in_data   ({slice_cmd_data[383:382], slice_cmd_data[373:256]}),
    .out_valid (cmpl_cmd_valid[2]),
    .out_ready (cmpl_cmd_ready[2]),
    .out_data  (far_cmd_data2)
  );

  ddp_top_transport #(.WIDTH(34)) u_rsp_transport2 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT2 + 2]),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[2]),
    .in_ready  (slice_rsp_ready[2]),
    .in_data   ({slice_rsp_data[169:168], slice_rsp_data[159:128]}),
    .out_valid (hub_rsp_valid[2]),
    .out_ready (hub_rsp_ready[2]),
    .out_data  (hub_rsp_data[101:68])
  );

  assign slice_req_data[383:256] = {far_req_data2[117:116], 10'd0, far_req_data2[115:0]};
  assign cmpl_cmd_data[383:256] = {far_cmd_data2[119:118], 8'd0, far_cmd_data2[117:0]};

  ddp_top_transport #(.WIDTH(118)) u_req_transport3 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT3]),
    .scan_en   (scan_en),
    .in_valid  (arbiter_valid[3]),
    .in_ready  (arbiter_ready[3]),
    .in_data   ({arbiter_data[511:510], arbiter_data[499:384]}),
    .out_valid (slice_req_valid[3]),
    .out_ready (slice_req_ready[3]),
    .out_data  (far_req_data3)
  );

  ddp_top_skid #(.WIDTH(120)) u_cmd_transport3 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT3 + 1]),
    .scan_en   (scan_en),
    .in_valid  (slice_cmd_valid[3]),
    .in_ready  (slice_cmd_ready[3]),
    .in_data   ({slice_cmd_data[511:510], slice_cmd_data[501:384]}),
    .out_valid (cmpl_cmd_valid[3]),
    .out_ready (cmpl_cmd_ready[3]),
    .out_data  (far_cmd_data3)
  );

  ddp_top_transport #(.WIDTH(34)) u_rsp_transport3 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_TRANSPORT3 + 2]),
    .scan_en   (scan_en),
    .in_valid  (slice_rsp_valid[3]),
    .in_ready  (slice_rsp_ready[3]),
    .in_data   ({slice_rsp_data[233:232], slice_rsp_data[223:192]}),
    .out_valid (hub_rsp_valid[3]),
    .out_ready (hub_rsp_ready[3]),
    .out_data  (hub_rsp_data[135:102])
  );

  assign slice_req_data[511:384] = {far_req_data3[117:116], 10'd0, far_req_data3[115:0]};
  assign cmpl_cmd_data[511:384] = {far_cmd_data3[119:118], 8'd0, far_cmd_data3[117:0]};

  // Slices
  ddp_slice u_slice0 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_PARTITIONS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (slice_scan_out[7:0]),
    .req_valid (slice_req_valid[0]),
    .req_ready (slice_req_ready[0]),
    .req_data  (slice_req_data[127:0]),
    .cmd_valid (slice_cmd_valid[0]),
    .cmd_ready (slice_cmd_ready[0]),
    .cmd_data  (slice_cmd_data[127:0]),
    .rsp_valid (slice_rsp_valid[0]),
    .rsp_ready (slice_rsp_ready[0]),
    .rsp_data  (slice_rsp_data[63:0]),
    .exc_valid (exc_valid[0]),
    .exc_code  (exc_code[2:0]),
    .ecc_fix   (slice_ecc_fix[0]),
    .inj_arm   (slice_inj_arm[0]),
    .inj_group (slice_inj_group),
    .inj_double (slice_inj_double)
  );

  ddp_slice u_slice1 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_PARTITIONS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (slice_scan_out[15:8]),
    .req_valid (slice_req_valid[1]),
    .req_ready (slice_req_ready[1]),
    .req_data  (slice_req_data[255:128]),
    .cmd_valid (slice_cmd_valid[1]),
    .cmd_ready (slice_cmd_ready[1]),
    .cmd_data  (slice_cmd_data[255:128]),
    .rsp_valid (slice_rsp_valid[1]),
    .rsp_ready (slice_rsp_ready[1]),
    .rsp_data  (slice_rsp_data[127:64]),
    .exc_valid (exc_valid[1]),
    .exc_code  (exc_code[5:3]),
    .ecc_fix   (slice_ecc_fix[1]),
    .inj_arm   (slice_inj_arm[1]),
    .inj_group (slice_inj_group),
    .inj_double (slice_inj_double)
  );

  ddp_slice u_slice2 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_PARTITIONS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (slice_scan_out[23:16]),
    .req_valid (slice_req_valid[2]),
    .req_ready (slice_req_ready[2]),
    .req_data  (slice_req_data[383:256]),
    .cmd_valid (slice_cmd_valid[2]),
    .cmd_ready (slice_cmd_ready[2]),
    .cmd_data  (slice_cmd_data[383:256]),
    .rsp_valid (slice_rsp_valid[2]),
    .rsp_ready (slice_rsp_ready[2]),
    .rsp_data  (slice_rsp_data[191:128]),
    .exc_valid (exc_valid[2]),
    .exc_code  (exc_code[8:6]),
    .ecc_fix   (slice_ecc_fix[2]),
    .inj_arm   (slice_inj_arm[2]),
    .inj_group (slice_inj_group),
    .inj_double (slice_inj_double)
  );

  ddp_slice u_slice3 (
    .clk       (clk),
    .rst_n     (core_rst_n[RST_PARTITIONS]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (8'd0),
    .scan_out  (slice_scan_out[31:24]),
    .req_valid (slice_req_valid[3]),
    .req_ready (slice_req_ready[3]),
    .req_data  (slice_req_data[511:384]),
    .cmd_valid (slice_cmd_valid[3]),
    .cmd_ready (slice_cmd_ready[3]),
    .cmd_data  (slice_cmd_data[511:384]),
    .rsp_valid (slice_rsp_valid[3]),
    .rsp_ready (slice_rsp_ready[3]),
    .rsp_data  (slice_rsp_data[255:192]),
    .exc_valid (exc_valid[3]),
    .exc_code  (exc_code[11:9]),
    .ecc_fix   (slice_ecc_fix[3]),
    .inj_arm   (slice_inj_arm[3]),
    .inj_group (slice_inj_group),
    .inj_double (slice_inj_double)
  );

  // Completion partition
  ddp_cmpl u_cmpl (
    .clk        (clk),
    .rst_n      (core_rst_n[RST_PARTITIONS]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (cmpl_scan_out),
    .cmd0_valid (cmpl_cmd_valid[0]),
    .cmd0_ready (cmpl_cmd_ready[0]),
    .cmd0_data  (cmpl_cmd_data[127:0]),
    .cmd1_valid (cmpl_cmd_valid[1]),
    .cmd1_ready (cmpl_cmd_ready[1]),
    .cmd1_data  (cmpl_cmd_data[255:128]),
    .cmd2_valid (cmpl_cmd_valid[2]),
    .cmd2_ready (cmpl_cmd_ready[2]),
    .cmd2_data  (cmpl_cmd_data[383:256]),
    .cmd3_valid (cmpl_cmd_valid[3]),
    .cmd3_ready (cmpl_cmd_ready[3]),
    .cmd3_data  (cmpl_cmd_data[511:384]),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .dma_data   (dma_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .evt_valid  (evt_valid),
    .evt_handle (evt_handle),
    .ecc_fix    (cmpl_ecc_fix),
    .ecc_err    (cmpl_ecc_err),
    .inj_arm    (cmpl_inj_arm),
    .inj_slice  (cmpl_inj_slice),
    .inj_double (cmpl_inj_double)
  );

  // Context port and hub
  ddp_top_ctx_port u_ctx_port (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_CTX_PORT]),
    .scan_en       (scan_en),
    .ready_enable  (partitions_up),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_data  (ctx_req_data),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_ready (ctx_rsp_ready),
    .ctx_rsp_data  (ctx_rsp_data),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .busy          (hub_busy)
  );

  ddp_top_ctx_hub u_ctx_hub (
    .clk           (clk),
    .rst_n         (core_rst_n[RST_CTX_HUB]),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .request_valid (context_valid),
    .request_data  (context_data),
    .request_last  (context_last),
    .request_taken (context_taken),
    .rsp_valid     (hub_rsp_valid),
    .rsp_ready     (hub_rsp_ready),
    .rsp_data      (hub_rsp_data),
    .evt_valid     (evt_valid),
    .evt_handle    (evt_handle),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data)
  );

  // APB bridge and registers
  ddp_top_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_active    (core_active),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack            (ack),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  ddp_top_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n[RST_REGS]),
    .scan_en          (scan_en),
    .request          (request),
    .request_addr     (request_addr),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .ack              (ack),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .exc_valid        (exc_valid),
    .exc_code         (exc_code),
    .slice_ecc_fix    (slice_ecc_fix),
    .cmpl_ecc_fix     (cmpl_ecc_fix),
    .cmpl_ecc_err     (cmpl_ecc_err),
    .hub_busy         (hub_busy),
    .slice_inj_arm    (slice_inj_arm),
    .slice_inj_group  (slice_inj_group),
    .slice_inj_double (slice_inj_double),
    .cmpl_inj_arm     (cmpl_inj_arm),
    .cmpl_inj_slice   (cmpl_inj_slice),
    .cmpl_inj_double  (cmpl_inj_double)
  );

  // The flow stitches the scan chains
  assign scan_out = 16'd0;

  // Fields that no logic of the top reads
  wire unused_descriptor = ^{dsc0_data[127:87], dsc1_data[127:87]};
  wire unused_scan = ^{scan_in, slice_scan_out, cmpl_scan_out};
  wire unused_slice = ^{arbiter_data[509:500], arbiter_data[381:372], slice_cmd_data[509:502], slice_cmd_data[381:374], slice_rsp_data[255:234], slice_rsp_data[231:224], slice_rsp_data[191:170], slice_rsp_data[167:160], slice_rsp_data[127:106], slice_rsp_data[103:96], slice_rsp_data[63:42], slice_rsp_data[39:32]};

endmodule
