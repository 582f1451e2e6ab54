// Slice partition
module ddp_slice #(
  parameter HOLES = 5
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              test_mode,
  input  [7:0]       scan_in,
  output [7:0]       scan_out,
  input              req_valid,
  output reg         req_ready,
  input  [127:0]     req_data,
  output             cmd_valid,
  input              cmd_ready,
  output [127:0]     cmd_data,
  output reg         rsp_valid,
  input              rsp_ready,
  output reg [63:0]  rsp_data,
  output reg         exc_valid,
  output reg [2:0]   exc_code,
  output reg         ecc_fix,
  input              inj_arm,
  input  [1:0]       inj_group,
  input              inj_double
);

  localparam LIST_BITS = 16 + 31 * HOLES;
  localparam STORE_BITS = 3 * 57;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_DRAIN = 3'd1;
  localparam [2:0] STATE_PAGES = 3'd2;
  localparam [2:0] STATE_REPLY = 3'd3;
  localparam [2:0] STATE_EVICT = 3'd4;

  localparam [1:0] GROUP_PAGE = 2'd0;
  localparam [1:0] GROUP_INTERVAL = 2'd1;
  localparam [1:0] GROUP_CONTEXT = 2'd2;

  // Local reset
  wire core_rst_n;

  ddp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The flow stitches the scan chains
  assign scan_out = 8'd0;

  // Slot phase, 0 in the read cycle and 1 in the write-back cycle
  reg phase;

  always @(posedge clk) begin
    if (!core_rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // S0 input register
  reg         s0_valid;
  reg [127:0] s0_data;
  wire        s0_clk;
  wire        s0_release;
  wire        req_take = req_valid & req_ready;
  wire        s0_hold = s0_valid & ~s0_release;

  ddp_clock_gate u_gate_s0 (
    .clk       (clk),
    .enable    (req_ready),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  always @(posedge s0_clk)
    s0_data <= req_data;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      s0_valid <= s0_hold | req_take;
      req_ready <= ~(s0_hold | req_take);
    end
  end

  wire [1:0] s0_type = s0_data[127:126];
  wire [6:0] s0_flow = s0_type[0] ? s0_data[6:0] : s0_data[84:78];
  wire       s0_segment = s0_valid & (s0_type == 2'b00);
  wire       s0_header = s0_valid & (s0_type == 2'b01);
  wire       s0_page = s0_valid & (s0_type == 2'b10);
  wire       s0_evict = s0_valid & (s0_type == 2'b11);

  // Admission and context requests
  reg [2:0] state;
  reg [1:0] page_count;
  reg       s1_valid;
  reg       s2_valid;
  reg       s3_valid;
  reg       s4_valid;
  reg       s5_valid;
  reg       s6_valid;
  wire      buffer_room;

  wire idle = state == STATE_IDLE;
  wire drained = ~(s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid);

  // Admit in the write-back cycle so that S1 falls on a read cycle
  wire admit_segment = idle & s0_segment & phase & buffer_room;
  wire admit_evict = idle & s0_evict & phase & buffer_room & drained & ~rsp_valid;
  wire admit = admit_segment | admit_evict;

  wire take_header = idle & s0_header;
  wire drop_word = idle & s0_page;
  wire load_init = (state == STATE_DRAIN) & drained;
  wire load_page = (state == STATE_PAGES) & s0_valid;
  wire load_reply = (state == STATE_REPLY) & ~rsp_valid;

  assign s0_release = admit | take_header | drop_word | load_page;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      page_count <= 2'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (take_header)
            state <= STATE_DRAIN;
          else if (admit_evict)
            state <= STATE_EVICT;
        end
        STATE_DRAIN: begin
          if (load_init)
            state <= STATE_PAGES;
        end
        STATE_PAGES: begin
          if (load_page) begin
            page_count <= page_count + 2'd1;
            if (page_count == 2'd3)
              state <= STATE_REPLY;
          end
        end
        STATE_REPLY: begin
          if (load_reply)
            state <= STATE_IDLE;
        end
        STATE_EVICT: begin
          if (s5_valid)
            state <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Capture the load header
  reg  [6:0]  load_flow;
  reg  [31:0] load_base;
  reg  [7:0]  load_mask;
  wire        load_clk;

  ddp_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (take_header),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always @(posedge load_clk) begin
    load_flow <= s0_data[6:0];
    load_base <= s0_data[63:32];
    load_mask <= s0_data[71:64];
  end

  // Stage valid bits
  always @(posedge clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= admit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // Error injection
  reg       inj_arm_q;
  reg [1:0] inj_group_q;
  reg       inj_double_q;
  reg       inject_armed;
  reg [1:0] inject_group;
  reg       inject_double;
  wire      interval_write;

  always @(posedge clk) begin
    if (!core_rst_n)
      inj_arm_q <= 1'b0;
    else
      inj_arm_q <= inj_arm;
  end

  always @(posedge clk) begin
    inj_group_q <= inj_group;
    inj_double_q <= inj_double;
  end

  wire inject_page = inject_armed & (inject_group == GROUP_PAGE);
  wire inject_interval = inject_armed & (inject_group == GROUP_INTERVAL);
  wire inject_context = inject_armed & (inject_group == GROUP_CONTEXT);
  wire inject_fired = (inject_page & load_page) | (inject_interval & interval_write) | (inject_context & load_init);
  wire [63:0] inject_pattern = {62'd0, inject_double, 1'b1};

  // Group 3 belongs to the completion queue and is ignored here
  always @(posedge clk) begin
    if (!core_rst_n)
      inject_armed <= 1'b0;
    else if (inj_arm_q & (inj_group_q != 2'd3))
      inject_armed <= 1'b1;
    else if (inject_fired)
      inject_armed <= 1'b0;
  end

  always @(posedge clk) begin
    if (inj_arm_q) begin
      inject_group <= inj_group_q;
      inject_double <= inj_double_q;
    end
  end

  // S1 flow flags and interval read
  // Stage registers are named after the stage that loads them and hold
  // for two cycles (s1_ serves S1 and S2, s3_ serves S3 and S4, s4_ serves
  // S4 and S5).
  reg         s1_evict;
  reg  [6:0]  s1_flow;
  reg  [31:0] s1_seq;
  reg  [31:0] s1_pb;
  reg  [13:0] s1_length;
  wire        s1_clk;

  ddp_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (admit),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_evict <= s0_type[0];
    s1_flow <= s0_flow;
    s1_seq <= s0_data[31:0];
    s1_pb <= s0_data[63:32];
    s1_length <= s0_data[77:64];
  end

  wire       flag_resident;
  wire       flag_error;
  wire       flag_update;
  wire [6:0] flag_update_flow;
  wire       flag_update_residency;
  wire       flag_residency_value;
  wire       flag_error_value;

  ddp_slice_flow_state u_flow_state (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_flow        (s1_flow),
    .read_resident    (flag_resident),
    .read_error       (flag_error),
    .update           (flag_update),
    .update_flow      (flag_update_flow),
    .update_residency (flag_update_residency),
    .residency_value  (flag_residency_value),
    .error_value      (flag_error_value)
  );

  // The context word is read in the admission cycle, held raw through S1
  // and corrected in S2. Only a load writes it, and the read therefore
  // needs no slot cycle.
  wire [63:0] context_code;
  wire [63:0] context_rdata;
  wire [56:0] context_data;
  wire        context_fixed;
  wire        context_failed;

  ddp_secded_enc u_context_enc (
    .data ({17'd0, load_mask, load_base}),
    .code (context_code)
  );

  ddp_sram_128x64 u_context (
    .clk   (clk),
    .ce    (admit | load_init),
    .we    (load_init),
    .addr  (load_init ? load_flow : s0_flow),
    .wdata (context_code ^ ({64{inject_context}} & inject_pattern)),
    .rdata (context_rdata)
  );

  reg         s2_resident;
  reg         s2_error;
  reg  [63:0] s2_context;
  wire        s2_clk;

  ddp_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_resident <= flag_resident;
    s2_error <= flag_error;
    s2_context <= context_rdata;
  end

  ddp_secded_dec u_context_dec (
    .code   (s2_context),
    .data   (context_data),
    .fixed  (context_fixed),
    .failed (context_failed)
  );

  // Interval words
  reg                  entry0_valid;
  reg                  entry0_error;
  reg                  entry0_writeback;
  reg  [6:0]           entry0_flow;
  reg  [LIST_BITS-1:0] entry0_list;
  reg                  cancel_q;

  wire interval_writeback = s6_valid & entry0_writeback & ~cancel_q;
  assign interval_write = interval_writeback | load_init;

  wire [6:0] interval_addr = s1_valid ? s1_flow : (load_init ? load_flow : entry0_flow);
  wire [STORE_BITS-1:0] interval_store = {{(STORE_BITS-LIST_BITS){1'b0}}, entry0_list};
  wire [3*64-1:0] interval_rdata;

  // A load writes the empty list, whose code word is all zero. The load
  // therefore clears the encoder output instead of the wide list in front.
  genvar w;
  generate
    for (w = 0; w < 3; w = w + 1) begin : g_interval
      wire [63:0] code;

      ddp_secded_enc u_enc (
        .data (interval_store[57*w +: 57]),
        .code (code)
      );

      ddp_sram_128x64 u_sram (
        .clk   (clk),
        .ce    (s1_valid | interval_write),
        .we    (interval_write),
        .addr  (interval_addr),
        .wdata ((code & {64{~load_init}}) ^ ({64{inject_interval}} & inject_pattern)),
        .rdata (interval_rdata[64*w +: 64])
      );
    end
  endgenerate

  // S2 context correction and sums
  wire [15:0] seq_end = s1_seq[15:0] + {2'd0, s1_length};
  wire [15:0] seq_last = seq_end - 16'd1;
  wire [15:0] seq_prior = s1_seq[15:0] - 16'd1;
  wire [31:0] pb_minus_seq = s1_pb - s1_seq;
  wire        length_bad = (s1_length == 14'd0) | (s1_length > 14'd9216);

  reg                  s3_evict;
  reg  [6:0]           s3_flow;
  reg  [31:0]          s3_seq;
  reg  [31:0]          s3_pb;
  reg  [13:0]          s3_length;
  reg                  s3_length_bad;
  reg                  s3_resident;
  reg                  s3_error;
  reg  [31:0]          s3_base;
  reg  [7:0]           s3_mask;
  reg  [3*64-1:0]      s3_interval;
  reg  [15:0]          s3_seq_end;
  reg  [15:0]          s3_seq_last;
  reg  [15:0]          s3_seq_prior;
  reg  [31:0]          s3_pb_minus_seq;
  wire                 s3_clk;

  ddp_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_evict <= s1_evict;
    s3_flow <= s1_flow;
    s3_seq <= s1_seq;
    s3_pb <= s1_pb;
    s3_length <= s1_length;
    s3_length_bad <= length_bad;
    s3_resident <= s2_resident;
    s3_error <= s2_error | context_failed;
    s3_base <= context_data[31:0];
    s3_mask <= context_data[39:32];
    s3_interval <= interval_rdata;
    s3_seq_end <= seq_end;
    s3_seq_last <= seq_last;
    s3_seq_prior <= seq_prior;
    s3_pb_minus_seq <= pb_minus_seq;
  end

  wire context_fix_seen = s2_valid & s2_resident & context_fixed;

  // S3 interval correction and window
  wire [STORE_BITS-1:0] interval_data;
  wire [2:0]            interval_fixed;
  wire [2:0]            interval_failed;

  generate
    for (w = 0; w < 3; w = w + 1) begin : g_interval_dec
      ddp_secded_dec u_dec (
        .code   (s3_interval[64*w +: 64]),
        .data   (interval_data[57*w +: 57]),
        .fixed  (interval_fixed[w]),
        .failed (interval_failed[w])
      );
    end
  endgenerate

  wire interval_fix_seen = s3_valid & s3_resident & (|interval_fixed);

  reg                  entry1_valid;
  reg                  entry1_error;
  reg  [6:0]           entry1_flow;
  reg  [LIST_BITS-1:0] entry1_list;

  wire [14:0] window_first;
  wire [14:0] window_last;
  wire [15:0] window_end;
  wire [14:0] window_prior;
  wire        window_outside;
  wire [31:0] window_pb_base;

  ddp_slice_window u_window (
    .seq          (s3_seq),
    .base         (s3_base),
    .seq_end      (s3_seq_end),
    .seq_last     (s3_seq_last),
    .seq_prior    (s3_seq_prior),
    .pb_minus_seq (s3_pb_minus_seq),
    .first        (window_first),
    .last         (window_last),
    .end_offset   (window_end),
    .prior        (window_prior),
    .outside      (window_outside),
    .pb_base      (window_pb_base)
  );

  // Choose between the older result and the segment's own read here. The
  // result of the segment two cycles ahead stays a candidate until its page
  // error arrives in cancel_q at the start of S4.
  wire older_match = entry1_valid & (entry1_flow == s3_flow);

  reg         s4_evict;
  reg  [6:0]  s4_flow;
  reg  [31:0] s4_seq;
  reg  [31:0] s4_pb;
  reg  [13:0] s4_length;
  reg         s4_resident;
  reg         s4_error;
  reg         s4_range_bad;
  reg  [14:0] s4_first;
  reg  [14:0] s4_last;
  reg  [15:0] s4_end;
  reg  [14:0] s4_prior;
  reg  [31:0] s4_pb_base;
  reg  [31:0] s4_base;
  reg  [7:0]  s4_mask;
  reg  [LIST_BITS-1:0] s4_list;
  reg         s4_list_failed;
  reg         s4_recent_match;
  wire        s4_clk;

  ddp_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_evict <= s3_evict;
    s4_flow <= s3_flow;
    s4_seq <= s3_seq;
    s4_pb <= s3_pb;
    s4_length <= s3_length;
    s4_resident <= s3_resident;
    s4_error <= s3_error;
    s4_range_bad <= s3_length_bad | window_outside;
    s4_first <= window_first;
    s4_last <= window_last;
    s4_end <= window_end;
    s4_prior <= window_prior;
    s4_pb_base <= window_pb_base;
    s4_base <= s3_base;
    s4_mask <= s3_mask;
    s4_list <= older_match ? entry1_list : interval_data[LIST_BITS-1:0];
    s4_list_failed <= older_match ? entry1_error : |interval_failed;
    s4_recent_match <= entry0_valid & (entry0_flow == s3_flow);
  end

  // S4 merge
  wire select_recent = s4_recent_match & ~cancel_q;
  wire merge_input_failed = select_recent ? entry0_error : s4_list_failed;

  wire [LIST_BITS-1:0] merge_output;
  wire                 merge_in_order;
  wire                 merge_overlap;
  wire                 merge_full;

  ddp_slice_merge #(
    .HOLES (HOLES)
  ) u_merge (
    .recent_list   (entry0_list),
    .other_list    (s4_list),
    .select_recent (select_recent),
    .seg_first     (s4_first),
    .seg_last      (s4_last),
    .seg_end       (s4_end),
    .seg_prior     (s4_prior),
    .list_out      (merge_output),
    .in_order      (merge_in_order),
    .overlap       (merge_overlap),
    .full          (merge_full)
  );

  // Check the page valid mask
  wire [2:0] first_page = s4_first[14:12];
  wire [2:0] last_page = s4_last[14:12];
  wire [1:0] final_command = last_page[1:0] - first_page[1:0];
  wire [7:0] pages_touched = (8'hff << first_page) & (8'hff >> (3'd7 - last_page));
  wire       page_invalid = |(pages_touched & ~s4_mask);
  wire [3:0] banks_touched;

  // Resolve the exception code in priority order
  wire       uncorrectable = s4_error | merge_input_failed;
  wire [2:0] early_code = ~s4_resident ? 3'd1
                        : uncorrectable ? 3'd5
                        : (s4_range_bad | page_invalid) ? 3'd2
                        : merge_overlap ? 3'd3
                        : merge_full ? 3'd4
                        : 3'd0;
  wire       merge_placed = ~s4_evict & s4_resident & ~uncorrectable & ~s4_range_bad & ~page_invalid
                          & ~merge_overlap & ~merge_full;

  // Bank b of the page table holds page p (p mod 4 = b) of flow f at
  // address {f, p[2]}. The address leaves in S3 and the raw words are held
  // through S4, which lets S5 correct them from flops.
  wire         page_read = s3_valid & ~s3_evict & s3_resident;
  wire [2:0]   read_page = window_first[14:12];
  wire [63:0]  page_low_code;
  wire [63:0]  page_high_code;
  wire [255:0] page_rdata;

  ddp_secded_enc u_page_low_enc (
    .data ({5'd0, s0_data[51:0]}),
    .code (page_low_code)
  );

  ddp_secded_enc u_page_high_enc (
    .data ({5'd0, s0_data[115:64]}),
    .code (page_high_code)
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_page
      localparam [1:0] BANK = b;
      wire       write = load_page & (BANK[1] == page_count[0]);
      wire [2:0] page = read_page + {1'b0, BANK - read_page[1:0]};
      wire [1:0] distance = BANK - first_page[1:0];

      assign banks_touched[b] = distance <= final_command;

      ddp_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (page_read | write),
        .we    (write),
        .addr  (write ? {load_flow, page_count[1]} : {s3_flow, page[2]}),
        .wdata ((BANK[0] ? page_high_code : page_low_code) ^ ({64{inject_page}} & inject_pattern)),
        .rdata (page_rdata[64*b +: 64])
      );
    end
  endgenerate

  reg  [2:0]   s5_code;
  reg          s5_in_order;
  reg  [3:0]   s5_touched;
  reg  [14:0]  s5_first;
  reg  [11:0]  s5_last;
  reg  [1:0]   s5_final;
  reg  [255:0] s5_page;
  wire         s5_clk;

  ddp_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  // The placement interval leaves the merge stage here. A change of the
  // first placed byte then stays inside the merge cycle.
  always @(posedge s5_clk) begin
    s5_code <= early_code;
    s5_in_order <= merge_in_order;
    s5_touched <= banks_touched;
    s5_first <= s4_first;
    s5_last <= s4_last[11:0];
    s5_final <= final_command;
    s5_page <= page_rdata;
  end

  // Forwarding registers, advanced once per slot
  wire entry0_clk;
  wire entry1_clk;

  ddp_clock_gate u_gate_entry0 (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  ddp_clock_gate u_gate_entry1 (
    .clk       (clk),
    .enable    (phase & entry0_valid),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_error <= uncorrectable;
    entry0_writeback <= merge_placed;
    entry0_flow <= s4_flow;
    entry0_list <= merge_output;
  end

  always @(posedge entry1_clk) begin
    entry1_error <= entry0_error;
    entry1_flow <= entry0_flow;
    entry1_list <= entry0_list;
  end

  // An entry is kept for a placed segment and also for an uncorrectable
  // list. The error then reaches the next two segments of the flow before
  // the flow's error bit does.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else if (phase) begin
      entry0_valid <= s4_valid & ~s4_evict & s4_resident & (merge_placed | uncorrectable);
      entry1_valid <= entry0_valid & ~cancel_q;
    end
  end

  // S5 page correction and exceptions
  wire [207:0] page_frames;
  wire [3:0]   page_fixed;
  wire [3:0]   page_failed;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_page_dec
      wire [56:0] data;

      ddp_secded_dec u_dec (
        .code   (s5_page[64*b +: 64]),
        .data   (data),
        .fixed  (page_fixed[b]),
        .failed (page_failed[b])
      );

      assign page_frames[52*b +: 52] = data[51:0];
    end
  endgenerate

  wire s5_segment = s5_valid & ~s4_evict;
  wire s5_evict = s5_valid & s4_evict;
  wire s5_placed = s5_segment & (s5_code == 3'd0);
  wire s5_refused = s5_segment & (s5_code != 3'd0);
  wire page_error = |(page_failed & s5_touched);
  wire cancel = s5_placed & page_error;
  wire s5_exception = s5_refused | cancel;
  wire [2:0] final_code = s5_refused ? s5_code : 3'd5;
  wire s5_update = s5_placed & s5_in_order & ~page_error;
  wire page_fix_seen = s5_placed & (|(page_fixed & s5_touched));

  // Lengths of the first and the last command
  wire [12:0] single_length = {1'b0, s5_last[11:0]} - {1'b0, s5_first[11:0]} + 13'd1;
  wire [12:0] first_length = (s5_final == 2'd0) ? single_length : 13'd4096 - {1'b0, s5_first[11:0]};
  wire [12:0] last_length = {1'b0, s5_last[11:0]} + 13'd1;

  // The evict answer has its own adder to keep the select off both sums
  wire [31:0] update_seq = s4_base + {16'd0, entry0_list[15:0]};
  wire [31:0] evict_sum = s4_base + {16'd0, s4_list[15:0]};
  wire [1:0]  evict_status = (s5_code == 3'd1) ? 2'd1 : (s5_code == 3'd5) ? 2'd2 : 2'd0;
  wire [1:0]  buffer_kind = {s4_evict | s5_exception, s4_evict};

  always @(posedge clk) begin
    if (!core_rst_n)
      cancel_q <= 1'b0;
    else
      cancel_q <= cancel;
  end

  // Update the flow flags
  assign flag_update = load_reply | s5_evict | (s5_segment & (s5_code == 3'd5));
  assign flag_update_flow = load_reply ? load_flow : s4_flow;
  assign flag_update_residency = load_reply | s5_evict;
  assign flag_residency_value = load_reply;
  assign flag_error_value = ~load_reply & ~s5_evict;

  // S6 command buffer
  ddp_slice_split u_split (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reserve            (admit),
    .has_room           (buffer_room),
    .write              (s5_valid),
    .write_kind         (buffer_kind),
    .write_flow         (s4_flow),
    .write_seq          (s4_seq),
    .write_pb           (s4_pb),
    .write_length       (s4_length),
    .write_code         (final_code),
    .write_first        (s5_first),
    .write_final        (s5_final),
    .write_first_length (first_length),
    .write_last_length  (last_length),
    .write_pb_base      (s4_pb_base),
    .write_update       (s5_update),
    .write_update_seq   (update_seq),
    .write_frames       (page_frames),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data)
  );

  // Response and status ports
  wire rsp_load = load_reply | s5_evict;
  wire rsp_clk;
  wire [31:0] evict_seq = evict_sum & {32{evict_status == 2'd0}};

  ddp_clock_gate u_gate_rsp (
    .clk       (clk),
    .enable    (rsp_load),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always @(posedge rsp_clk) begin
    if (load_reply)
      rsp_data <= {2'b01, 20'd0, 2'd0, 1'b0, load_flow, load_base};
    else
      rsp_data <= {2'b11, 20'd0, evict_status, 1'b0, s4_flow, evict_seq};
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
      exc_valid <= 1'b0;
      exc_code <= 3'd0;
      ecc_fix <= 1'b0;
    end else begin
      rsp_valid <= rsp_load | (rsp_valid & ~rsp_ready);
      exc_valid <= s5_exception;
      exc_code <= final_code & {3{s5_exception}};
      ecc_fix <= context_fix_seen | interval_fix_seen | page_fix_seen;
    end
  end

endmodule
