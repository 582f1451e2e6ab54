// Completion partition
module ddp_cmpl (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input          cmd0_valid,
  input          cmd1_valid,
  input          cmd2_valid,
  input          cmd3_valid,
  input  [127:0] cmd0_data,
  input  [127:0] cmd1_data,
  input  [127:0] cmd2_data,
  input  [127:0] cmd3_data,
  output         cmd0_ready,
  output         cmd1_ready,
  output         cmd2_ready,
  output         cmd3_ready,
  output         dma_valid,
  input          dma_ready,
  output [127:0] dma_data,
  output         cpl_valid,
  input          cpl_ready,
  output [63:0]  cpl_data,
  output reg     evt_valid,
  output reg [8:0] evt_handle,
  output reg     ecc_fix,
  output reg     ecc_err,
  input          inj_arm,
  input  [1:0]   inj_slice,
  input          inj_double
);

  wire core_rst_n;

  // Local reset
  ddp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign scan_out = 8'd0;

  wire [3:0]   cmd_valid;
  wire [511:0] cmd_data;
  wire [3:0]   cmd_ready;

  assign cmd_valid = {cmd3_valid, cmd2_valid, cmd1_valid, cmd0_valid};
  assign cmd_data = {cmd3_data, cmd2_data, cmd1_data, cmd0_data};
  assign cmd0_ready = cmd_ready[0];
  assign cmd1_ready = cmd_ready[1];
  assign cmd2_ready = cmd_ready[2];
  assign cmd3_ready = cmd_ready[3];

  // Port input registers
  reg       dma_accept;
  reg [1:0] dma_accept_slice;
  reg       cpl_accept;
  reg [1:0] cpl_accept_slice;
  reg       inject_arm;
  reg [1:0] inject_slice;
  reg       inject_double;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      dma_accept <= 1'b0;
      cpl_accept <= 1'b0;
      inject_arm <= 1'b0;
    end else begin
      dma_accept <= dma_valid & dma_ready;
      cpl_accept <= cpl_valid & cpl_ready;
      inject_arm <= inj_arm;
    end
  end

  always @(posedge clk) begin
    dma_accept_slice <= dma_data[117:116];
    cpl_accept_slice <= cpl_data[40:39];
    inject_slice <= inj_slice;
    inject_double <= inj_double;
  end

  // Per-slice paths
  wire [3:0]   dma_request;
  wire [3:0]   dma_grant;
  wire [1:0]   dma_grant_index;
  wire         dma_room;
  wire [463:0] command_flat;
  wire [3:0]   word_present;
  wire [3:0]   word_valid;
  wire [231:0] word_flat;
  wire [3:0]   cpl_grant;
  wire [3:0]   evt_request;
  wire [27:0]  evt_flow_flat;
  wire [3:0]   evt_grant;
  wire [3:0]   fixed;
  wire [3:0]   failed;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [127:0] data;
      wire         head_valid;
      wire [117:0] head_word;
      wire         head_command;
      wire         next_valid;
      wire [117:0] next_word;
      wire         next_command;
      wire         next_offer;
      wire         hold_push;
      wire         hold_room;
      wire [89:0]  hold_word;
      wire         op_valid;
      wire [89:0]  op_word;
      wire         op_take;
      localparam [1:0] SLICE = s;

      assign data = cmd_data[s*128 +: 128];

      ddp_cmpl_infifo u_infifo (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .cmd_valid  (cmd_valid[s]),
        .cmd_word   ({data[127:126], data[115:0]}),
        .cmd_ready  (cmd_ready[s]),
        .head_valid (head_valid),
        .head_word  (head_word),
        .next_valid (next_valid),
        .next_word  (next_word),
        .pop        (dma_grant[s] | hold_push),
        .pop_next   (dma_grant[s] & hold_push)
      );

      // Commands go to dma_, everything else leaves at once for the hold FIFO.
      // A command right behind a leaving record is offered in the same cycle,
      // since the record takes the pending count before the command's grant.
      assign head_command = head_word[117:116] == 2'b00;
      assign next_command = next_word[117:116] == 2'b00;
      assign hold_push = head_valid & ~head_command & hold_room;
      assign next_offer = hold_push & next_valid & next_command;
      assign dma_request[s] = (head_valid & head_command | next_offer) & dma_room;
      assign command_flat[s*116 +: 116] = head_command ? head_word[115:0] : next_word[115:0];

      // Exception records keep the flow index in another field
      assign hold_word[89:88] = head_word[117:116];
      assign hold_word[87:85] = head_word[87:85];
      assign hold_word[84:78] = head_word[117] & ~head_word[116] ? head_word[84:78] : head_word[38:32];
      assign hold_word[77:0] = head_word[77:0];

      ddp_cmpl_hold u_hold (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .push       (hold_push),
        .push_word  (hold_word),
        .room       (hold_room),
        .grant      (dma_grant[s]),
        .accept     (dma_accept & (dma_accept_slice == SLICE)),
        .head_valid (op_valid),
        .head_word  (op_word),
        .pop        (op_take)
      );

      ddp_cmpl_queue u_queue (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .op_valid     (op_valid),
        .op_word      (op_word),
        .op_take      (op_take),
        .inj_arm      (inject_arm & (inject_slice == SLICE)),
        .inj_double   (inject_double),
        .word_present (word_present[s]),
        .word_valid   (word_valid[s]),
        .word         (word_flat[s*58 +: 58]),
        .word_pop     (cpl_grant[s]),
        .cpl_accept   (cpl_accept & (cpl_accept_slice == SLICE)),
        .evt_request  (evt_request[s]),
        .evt_flow     (evt_flow_flat[s*7 +: 7]),
        .evt_grant    (evt_grant[s]),
        .ecc_fixed    (fixed[s]),
        .ecc_failed   (failed[s])
      );
    end
  endgenerate

  // Command arbitration onto dma_
  wire [115:0] dma_command;

  ddp_cmpl_arbiter u_dma_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (dma_request),
    .grant       (dma_grant),
    .grant_index (dma_grant_index)
  );

  assign dma_command = ({116{dma_grant[0]}} & command_flat[115:0])
                     | ({116{dma_grant[1]}} & command_flat[231:116])
                     | ({116{dma_grant[2]}} & command_flat[347:232])
                     | ({116{dma_grant[3]}} & command_flat[463:348]);

  ddp_cmpl_skid #(
    .WIDTH (118)
  ) u_dma_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .load      (|dma_grant),
    .load_data ({dma_grant_index, dma_command}),
    .room      (dma_room),
    .out_valid (dma_valid),
    .out_ready (dma_ready),
    .out_data  (dma_data[117:0])
  );

  assign dma_data[127:118] = 10'd0;

  // Record arbitration onto cpl_
  reg        pair_lock;
  reg  [1:0] pair_slice;
  wire [3:0] lock_select;
  wire [3:0] cpl_request;
  wire [1:0] cpl_grant_index;
  wire       cpl_room;
  wire [57:0] cpl_word;

  // The second word of an exception follows its first without a gap
  assign lock_select = 4'd1 << pair_slice;
  assign cpl_request = (pair_lock ? word_present & lock_select : word_valid) & {4{cpl_room}};

  ddp_cmpl_arbiter u_cpl_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (cpl_request),
    .grant       (cpl_grant),
    .grant_index (cpl_grant_index)
  );

  assign cpl_word = ({58{cpl_grant[0]}} & word_flat[57:0])
                  | ({58{cpl_grant[1]}} & word_flat[115:58])
                  | ({58{cpl_grant[2]}} & word_flat[173:116])
                  | ({58{cpl_grant[3]}} & word_flat[231:174]);

  always @(posedge clk) begin
    if (!core_rst_n)
      pair_lock <= 1'b0;
    else if (|cpl_grant)
      pair_lock <= ~pair_lock & cpl_word[57] & ~cpl_word[56];
  end

  always @(posedge clk) begin
    if (~pair_lock & (|cpl_grant))
      pair_slice <= cpl_grant_index;
  end

  wire [59:0] cpl_port_data;

  ddp_cmpl_skid #(
    .WIDTH (60)
  ) u_cpl_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .load      (|cpl_grant),
    .load_data ({cpl_word[57:56], cpl_word[55:39], cpl_grant_index, cpl_word[38:0]}),
    .room      (cpl_room),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_port_data)
  );

  assign cpl_data = {cpl_port_data[59:58], 4'd0, cpl_port_data[57:0]};

  // Evict marker report
  wire [1:0] evt_grant_index;
  wire [6:0] evt_flow;

  ddp_cmpl_arbiter u_evt_arbiter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (evt_request),
    .grant       (evt_grant),
    .grant_index (evt_grant_index)
  );

  assign evt_flow = ({7{evt_grant[0]}} & evt_flow_flat[6:0])
                  | ({7{evt_grant[1]}} & evt_flow_flat[13:7])
                  | ({7{evt_grant[2]}} & evt_flow_flat[20:14])
                  | ({7{evt_grant[3]}} & evt_flow_flat[27:21]);

  always @(posedge clk) begin
    if (!core_rst_n)
      evt_valid <= 1'b0;
    else
      evt_valid <= |evt_grant;
  end

  always @(posedge clk) begin
    if (|evt_grant)
      evt_handle <= {evt_grant_index, evt_flow};
  end

  // ECC event pulses
  always @(posedge clk) begin
    if (!core_rst_n) begin
      ecc_fix <= 1'b0;
      ecc_err <= 1'b0;
    end else begin
      ecc_fix <= |fixed;
      ecc_err <= |failed;
    end
  end

endmodule
