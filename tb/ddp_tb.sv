// Top-level testbench

`timescale 1ns/1ps

// Take the 256x64 SRAM model with the error backdoor in place of the kit's
`include "tb/models/fakeram_256x64.v"

module ddp_tb;

  import ddp_ref::*;
  import ddp_scoreboard::*;

  // Outputs may still move for this many cycles after rst_n falls, while the
  // synchronizers of the top and of each partition take the reset.
  localparam int RESET_SETTLE = 12;
  localparam int ERROR_LIMIT = 20;
  localparam int APB_TIMEOUT = 200;
  localparam real PORT_MPPS_MIN = 595.0;
  localparam int LATENCY_MAX = 14;
  localparam int BACKLOG_MAX = 5;

  // Minimum-size segment runs. One slot in FRAME_SLOT_GAP stays empty for
  // 595.2 Mpps. Both ports then keep dma_ busy in 99.3% of the cycles, so a
  // backlog drains slowly. The backlog bound leaves a margin over the 37
  // slots seen in a run of 48,000 slots.
  localparam int FRAME_SLOTS = 12000;
  localparam int FRAME_SLOTS_600 = 6000;
  localparam int FRAME_SLOT_GAP = 120;
  localparam int FRAME_BACKLOG_MAX = 40;
  localparam real FRAME_DROPPING_MPPS_MIN = 593.0;

  localparam bit [1:0] REQUEST_LOAD = 2'd0;
  localparam bit [1:0] REQUEST_EVICT = 2'd1;
  localparam bit [1:0] REQUEST_RAW = 2'd2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;
  localparam int READY_PULSES = 4;

  // Generator flows use indices below these. A full flow keeps every slot
  // used, a broken flow has an uncorrectable context word, and the last two
  // indices are never loaded.
  localparam int TRAFFIC_INDICES = 122;
  localparam int BROKEN_INDEX = 122;
  localparam int FULL_INDEX = 124;
  localparam int ABSENT_INDEX = 126;

  localparam int READY_DMA = 0;
  localparam int READY_CPL = 1;
  localparam int READY_RSP = 2;

  typedef struct packed {
    bit [127:0] data;
    bit [31:0] spacing;
    bit forwarded;
    bit [63:0] not_before;
  } item_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [8:0] handle;
    bit [31:0] base;
    bit [7:0] mask;
    bit [7:0][51:0] frame;
    bit [2:0] words;
    bit [4:0][127:0] word;
    bit [7:0] gap;
    bit [63:0] not_before;
  } request_t;

  // Generator plan of one flow
  typedef struct packed {
    bit active;
    bit spent;
    bit [31:0] base;
    bit [15:0] cursor;
    bit [1:0] gaps;
    bit [1:0][15:0] gap_first;
    bit [1:0][15:0] gap_last;
    bit placed_before;
    bit [15:0] placed_first;
  } plan_t;

  // Run options
  string test_name;
  string tests [$];
  int seed;
  real period_ns;
  int holes;

  // Clocks, resets and ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [1:0] dsc_valid;
  wire [1:0] dsc_ready;
  logic [127:0] dsc_data [2];

  wire dma_valid;
  logic dma_ready;
  wire [127:0] dma_data;

  wire cpl_valid;
  logic cpl_ready;
  wire [63:0] cpl_data;

  logic ctx_req_valid;
  wire ctx_req_ready;
  logic [127:0] ctx_req_data;

  wire ctx_rsp_valid;
  logic ctx_rsp_ready;
  wire [127:0] ctx_rsp_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  ddp_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .dsc0_valid(dsc_valid[0]),
    .dsc0_ready(dsc_ready[0]),
    .dsc0_data(dsc_data[0]),
    .dsc1_valid(dsc_valid[1]),
    .dsc1_ready(dsc_ready[1]),
    .dsc1_data(dsc_data[1]),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_data(dma_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ctx_req_valid(ctx_req_valid),
    .ctx_req_ready(ctx_req_ready),
    .ctx_req_data(ctx_req_data),
    .ctx_rsp_valid(ctx_rsp_valid),
    .ctx_rsp_ready(ctx_rsp_ready),
    .ctx_rsp_data(ctx_rsp_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  longint cycle;
  int errors;
  model reference;
  flow_book book [FLOWS];
  bit [FLOWS-1:0] busy;
  bit [31:0] flow_base [FLOWS];
  plan_t plan [FLOWS];
  bit [8:0] traffic [2][$];
  bit [127:0] expected_responses [$];
  bit [31:0] inject_register;
  int lost_flow [4];
  int lost_seen [4];
  int exceptions_seen [6];
  int exceptions_offered [6];
  longint commands_of_slice [4];
  longint commands_total;
  longint records_total;
  longint queue_words [4];

  bit sweeping;
  int sweep_count [4];
  int sweep_index [FLOWS];

  bit clk_reset;
  longint reset_since;
  bit hold_dma;
  bit hold_cpl;
  bit hold_rsp;
  bit [127:0] held_dma_data;
  bit [63:0] held_cpl_data;
  bit [127:0] held_rsp_data;
  bit exception_open;
  bit [63:0] exception_first;

  // Descriptor drivers
  item_t dsc_items [2][$];
  item_t dsc_current [2];
  bit [1:0] presented;
  longint last_accept [2];
  longint accepted [2];
  bit [1:0] generate_on;
  int generate_spacing;
  bit schedule;
  longint generate_due [2];
  longint backlog_most [2];
  bit dropping;
  int slot_gap;
  longint slot_base;
  longint slot_count;
  longint slot_accepted [2];
  longint slots_behind_most [2];
  longint slots_lost [2];
  int idle_permille;
  longint generate_limit [2];
  int exception_permille;
  int hot_size;
  int hot_step;
  int hot_start [2];
  int hot_count [2];
  int skip_permille;
  int fill_permille;
  bit short_segments;

  // Context request driver
  request_t requests [$];
  request_t request_now;
  bit request_active;
  int request_word;
  longint request_next;
  bit request_waiting;

  // Ready patterns
  int ready_mode [3];
  int ready_percent [3];
  int ready_run [3];
  bit ready_level [3];

  // Rate and latency measurement
  bit measuring;
  longint measure_skip;
  longint measure_first [2];
  longint measure_last [2];
  longint measure_count [2];
  longint stall_cycles [2];
  bit latency_armed;
  longint latency_start;
  int latency_last;

  bit [63:0] random_state;

  // Draw random numbers
  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit [51:0] random_frame();
    bit [31:0] high;
    high = random_word();
    return {high[19:0], random_word()};
  endfunction

  // Report errors and progress
  function automatic void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void flow_error(bit [8:0] handle, string text);
    if (text != "")
      error($sformatf("flow %0d.%0d: %s", handle[8:7], handle[6:0], text));
  endfunction

  // Generate clk from the period
  initial begin
    int high_ps;
    int total_ps;
    clk = 0;
    wait (period_ns > 0.0);
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0);
      clk = 1;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  // Start pclk off the edges of clk
  initial begin
    pclk = 0;
    #3.7ns;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  // Book stimulus and take outputs
  function automatic void book_segment(int port, item_t item);
    segment_t s;
    outcome_t result;
    s = fields(item.data);
    accepted[port]++;
    if (measuring) begin
      if (accepted[port] > measure_skip) begin
        if (measure_count[port] == 0)
          measure_first[port] = cycle;
        measure_last[port] = cycle;
        measure_count[port]++;
      end
    end
    if (latency_armed && latency_start < 0)
      latency_start = cycle;
    if (book[s.handle].held)
      return;
    result = reference.segment(item.data, item.forwarded);
    book[s.handle].expect_outcome(s, result);
  endfunction

  function automatic void book_request(request_t request);
    case (request.kind)
      REQUEST_LOAD: begin
        if (!book[request.handle].held)
          expected_responses.push_back(reference.load(request.handle, request.base, request.mask, request.frame));
      end
      REQUEST_EVICT: begin
        if (!book[request.handle].held) begin
          expected_responses.push_back(reference.evict(request.handle));
          book[request.handle].expect_marker();
        end
      end
      default: begin
        expected_responses.push_back(reference.bad_request());
      end
    endcase
  endfunction

  function automatic void take_command(bit [127:0] data);
    bit [8:0] handle;
    handle = data[117:109];
    commands_total++;
    commands_of_slice[handle[8:7]]++;
    if (data[127:118] != 0)
      error($sformatf("command %h has bits 127:118 set", data));
    if (book[handle].held)
      book[handle].sightings.push_back({SEEN_COMMAND, data, 64'(cycle)});
    else
      flow_error(handle, book[handle].take_command(data));
  endfunction

  function automatic void take_record(bit [2:0] kind, bit [63:0] first_word, bit [63:0] second_word);
    bit [8:0] handle;
    handle = first_word[40:32];
    records_total++;
    if (book[handle].held) begin
      book[handle].sightings.push_back({kind, second_word, first_word, 64'(cycle)});
      return;
    end
    if (kind == SEEN_RELEASE) begin
      if (sweeping && sweep_index[handle] < 0) begin
        sweep_index[handle] = sweep_count[handle[8:7]];
        sweep_count[handle[8:7]]++;
      end
      flow_error(handle, book[handle].take_release(first_word[31:0]));
    end else begin
      string text;
      text = book[handle].take_exception(first_word, second_word);
      if (text == "")
        exceptions_seen[first_word[43:41]]++;
      flow_error(handle, text);
    end
  endfunction

  function automatic void take_completion(bit [63:0] word);
    bit [1:0] kind;
    int slice;
    kind = word[63:62];
    queue_words[word[40:39]]++;
    if (exception_open) begin
      exception_open = 0;
      slice = word[40:39];
      if (kind == KIND_LOST && lost_flow[slice] >= 0 && exception_first[40:32] == 9'(lost_flow[slice]) &&
          word[43:41] == CODE_ECC && word[38:32] == 0) begin
        string text;
        lost_seen[slice]++;
        text = book[lost_flow[slice]].take_first_word(exception_first);
        if (text == "")
          exceptions_seen[exception_first[43:41]]++;
        flow_error(9'(lost_flow[slice]), text);
      end else if (kind != KIND_EXCEPTION_PB || word[40:32] != exception_first[40:32])
        error($sformatf("exception word %h is not followed by its second word (got %h)", exception_first, word));
      else
        take_record(SEEN_EXCEPTION, exception_first, word);
      return;
    end
    case (kind)
      KIND_RELEASE: begin
        if (word[43:41] != 0)
          error($sformatf("release word %h has a code", word));
        take_record(SEEN_RELEASE, word, 64'd0);
      end
      KIND_EXCEPTION: begin
        exception_open = 1;
        exception_first = word;
      end
      KIND_EXCEPTION_PB: begin
        bit [8:0] handle;
        handle = word[40:32];
        if (!book[handle].first_lost) begin
          error($sformatf("second exception word %h without a first", word));
        end else begin
          if (book[handle].events.size() > 0)
            exceptions_seen[book[handle].events[0].code]++;
          flow_error(handle, book[handle].take_second_word(word[31:0]));
        end
      end
      default: begin
        slice = word[40:39];
        if (word[43:41] != CODE_ECC || word[38:32] != 0)
          error($sformatf("lost record word %h is malformed", word));
        if (lost_flow[slice] < 0) begin
          error($sformatf("lost record %h from slice %0d", word, slice));
        end else begin
          lost_seen[slice]++;
          flow_error(9'(lost_flow[slice]), book[lost_flow[slice]].take_lost());
        end
      end
    endcase
  endfunction

  function automatic void take_response(bit [127:0] word);
    bit [8:0] handle;
    bit [127:0] expected;
    handle = word[8:0];
    if (book[handle].held && expected_responses.size() == 0) begin
      book[handle].sightings.push_back({SEEN_RESPONSE, word, 64'(cycle)});
      return;
    end
    if (expected_responses.size() == 0) begin
      error($sformatf("context response %h with none expected", word));
      return;
    end
    expected = expected_responses.pop_front();
    if (word != expected) begin
      error($sformatf("context response %h, expected %h", word, expected));
      return;
    end
    if (word[127:126] == OP_EVICT)
      flow_error(handle, book[handle].take_evict_response());
    if (word[127:126] != OP_BAD)
      busy[handle] = 0;
  endfunction

  // Generate random segments
  function automatic bit [127:0] plan_segment(bit [8:0] handle, int offset, int length);
    segment_t s;
    s.seq = plan[handle].base + 32'(offset);
    s.pb = random_word();
    s.length = 14'(length);
    s.handle = handle;
    return descriptor(s);
  endfunction

  function automatic int plan_length();
    int pick;
    if (short_segments)
      return 6;
    pick = random_below(100);
    if (pick < 70)
      return random_range(1, 256);
    if (pick < 95)
      return random_range(257, 2000);
    return random_range(2001, MAX_LENGTH);
  endfunction

  function automatic bit generate_segment(int port, output item_t item);
    bit [8:0] handle;
    int pick;
    int length;
    int gap;
    int offset;
    bit found;
    segment_t s;
    found = 0;
    item = '0;
    if (traffic[port].size() == 0)
      return 0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      if (hot_size > 0)
        handle = traffic[port][(hot_start[port] + random_below(hot_size)) % traffic[port].size()];
      else
        handle = traffic[port][random_below(traffic[port].size())];
      if (plan[handle].active && !plan[handle].spent && !busy[handle] && !book[handle].held)
        found = 1;
    end
    if (!found)
      return 0;

    // slide the hot window through the flows
    hot_count[port]++;
    if (hot_count[port] >= hot_step) begin
      hot_count[port] = 0;
      hot_start[port]++;
    end
    item.spacing = 32'(generate_spacing);
    pick = random_below(1000);
    length = plan_length();
    if (int'(plan[handle].cursor) + MAX_LENGTH + 200 > WINDOW_BYTES && !short_segments) begin
      plan[handle].spent = 1;
      return 0;
    end
    if (int'(plan[handle].cursor) + 400 > WINDOW_BYTES) begin
      plan[handle].spent = 1;
      return 0;
    end

    // make an exception
    if (pick < exception_permille) begin
      case (random_below(7))
        0: begin
          if (plan[handle].placed_before)
            item.data = plan_segment(handle, int'(plan[handle].placed_first), random_range(1, 100));
          else
            item.data = plan_segment(handle, WINDOW_BYTES + random_below(5000), 10);
        end
        1: item.data = plan_segment(handle, WINDOW_BYTES + random_below(5000), random_range(1, 100));
        2: item.data = plan_segment(handle, -1 - random_below(1000), 10);
        3: item.data = plan_segment(handle, int'(plan[handle].cursor), 0);
        4: item.data = plan_segment(handle_of(handle[8:7], FULL_INDEX + port), 21000 + random_below(900),
                                    random_range(1, 50));
        5: item.data = plan_segment(handle_of(handle[8:7], BROKEN_INDEX + port), random_below(30000), 100);
        default: begin
          s.seq = random_word();
          s.pb = random_word();
          s.length = 14'(random_range(1, 1500));
          s.handle = handle_of(handle[8:7], ABSENT_INDEX + port);
          item.data = descriptor(s);
        end
      endcase
      return 1;
    end

    // fill a gap
    if (pick < exception_permille + fill_permille && plan[handle].gaps > 0) begin
      int which;
      which = random_below(int'(plan[handle].gaps));
      offset = int'(plan[handle].gap_first[which]);
      length = int'(plan[handle].gap_last[which]) - offset + 1;
      if (which == 0 && plan[handle].gaps == 2) begin
        plan[handle].gap_first[0] = plan[handle].gap_first[1];
        plan[handle].gap_last[0] = plan[handle].gap_last[1];
      end
      plan[handle].gaps--;
      item.data = plan_segment(handle, offset, length);
      return 1;
    end

    // skip ahead, leaving a gap
    offset = int'(plan[handle].cursor);
    if (pick < exception_permille + fill_permille + skip_permille && plan[handle].gaps < 2) begin
      gap = random_range(1, 64);
      plan[handle].gap_first[plan[handle].gaps] = 16'(offset);
      plan[handle].gap_last[plan[handle].gaps] = 16'(offset + gap - 1);
      plan[handle].gaps++;
      offset = offset + gap;
    end

    // continue from the cursor
    plan[handle].cursor = 16'(offset + length);
    plan[handle].placed_before = 1;
    plan[handle].placed_first = 16'(offset);
    item.data = plan_segment(handle, offset, length);
    return 1;
  endfunction

  // Pick the next ready level
  function automatic bit ready_next(int which);
    case (ready_mode[which])
      READY_ALWAYS: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return random_below(100) < ready_percent[which];
      // one cycle high after each low run of 1 to percent cycles
      READY_PULSES: begin
        if (ready_run[which] <= 0) begin
          ready_run[which] = random_range(1, ready_percent[which]);
          return 1;
        end
        ready_run[which]--;
        return 0;
      end
      default: begin
        if (ready_run[which] <= 0) begin
          ready_level[which] = !ready_level[which];
          if (ready_level[which])
            ready_run[which] = random_range(1, ready_percent[which]);
          else
            ready_run[which] = random_range(1, 100 - ready_percent[which]);
        end
        ready_run[which]--;
        return ready_level[which];
      end
    endcase
  endfunction

  // Check quiet ports during core reset
  function automatic void check_reset_quiet();
    if (dsc_ready != 0 || ctx_req_ready)
      error($sformatf("ready high during core reset (dsc %b, ctx_req %b)", dsc_ready, ctx_req_ready));
    if (dma_valid || cpl_valid || ctx_rsp_valid)
      error($sformatf("valid high during core reset (dma %b, cpl %b, ctx_rsp %b)", dma_valid, cpl_valid, ctx_rsp_valid));
  endfunction

  // Check the port readies after rst_n rises. The partitions leave reset
  // nine cycles after rst_n rises, so the readies must be low at the first
  // nine edges that sample rst_n high, and must rise within 12 cycles. The
  // test-mode bypass has no such delay. A reset shorter than three cycles
  // releases before the third edge after its fall, at which the ports may
  // still take a transfer, so the check starts after that edge.
  localparam int PARTITION_RELEASE_EDGES = 9;
  int release_edges;
  int reset_edges = 0;
  bit [2:0] ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges = release_edges > 0 ? 1 : reset_edges + 1;
      release_edges = 0;
      ready_seen = 0;
    end else if (test_mode) begin
      release_edges = 13;
    end else if (release_edges < 13) begin
      release_edges++;
      if (release_edges <= PARTITION_RELEASE_EDGES && reset_edges + release_edges > 3 && (dsc_ready != 0 || ctx_req_ready))
        error($sformatf("port ready high %0d clk edges after rst_n rose (dsc %b, ctx_req %b)", release_edges,
                        dsc_ready, ctx_req_ready));
      ready_seen |= {ctx_req_ready, dsc_ready};
      if (release_edges == 13 && ready_seen != 3'b111)
        error($sformatf("port readies %b not all up within 12 cycles of rst_n", ready_seen));
    end
  end

  // Check the sender rule on outputs
  function automatic void check_senders();
    if (hold_dma && (!dma_valid || dma_data != held_dma_data))
      error($sformatf("dma_ word lost or changed before its transfer (was %h)", held_dma_data));
    if (hold_cpl && (!cpl_valid || cpl_data != held_cpl_data))
      error($sformatf("cpl_ word lost or changed before its transfer (was %h)", held_cpl_data));
    if (hold_rsp && (!ctx_rsp_valid || ctx_rsp_data != held_rsp_data))
      error($sformatf("ctx_rsp_ word lost or changed before its transfer (was %h)", held_rsp_data));
    hold_dma = dma_valid && !dma_ready;
    hold_cpl = cpl_valid && !cpl_ready;
    hold_rsp = ctx_rsp_valid && !ctx_rsp_ready;
    held_dma_data = dma_data;
    held_cpl_data = cpl_data;
    held_rsp_data = ctx_rsp_data;
  endfunction

  // Follow the slot schedule of a source. Slots are generate_spacing cycles
  // long from slot_base, and every slot_gap-th slot carries no descriptor.
  function automatic bit slot_open(longint at);
    longint slot;
    if (at < slot_base || (at - slot_base) % generate_spacing != 0)
      return 0;
    slot = (at - slot_base) / generate_spacing;
    return slot_gap == 0 || slot % slot_gap != slot_gap - 1;
  endfunction

  function automatic longint next_slot(longint due);
    due += generate_spacing;
    if (!slot_open(due))
      due += generate_spacing;
    return due;
  endfunction

  function automatic bit source_due(int port);
    if (dropping)
      return slot_open(cycle + 1);
    if (schedule)
      return cycle + 1 >= generate_due[port];
    return cycle + 1 >= last_accept[port] + generate_spacing;
  endfunction

  // Count at the end of each slot the descriptors due by then that are not
  // yet accepted
  function automatic void count_behind();
    longint ended;
    longint due;
    longint behind;
    if (cycle < slot_base || (cycle - slot_base) % generate_spacing != generate_spacing - 1)
      return;
    ended = (cycle - slot_base) / generate_spacing + 1;
    due = ended - (slot_gap > 0 ? ended / slot_gap : 0);
    if (due > slot_count)
      due = slot_count;
    for (int port = 0; port < 2; port++) begin
      behind = due - (accepted[port] - slot_accepted[port]);
      if (generate_on[port] && behind > slots_behind_most[port])
        slots_behind_most[port] = behind;
    end
  endfunction

  // Handle transfers, drivers and responders
  always @(posedge clk) begin
    bit [1:0] dsc_fire;
    bit dma_fire;
    bit cpl_fire;
    bit rsp_fire;
    bit request_fire;
    item_t item;
    cycle = cycle + 1;
    dsc_fire = dsc_valid & dsc_ready;
    dma_fire = dma_valid && dma_ready;
    cpl_fire = cpl_valid && cpl_ready;
    rsp_fire = ctx_rsp_valid && ctx_rsp_ready;
    request_fire = ctx_req_valid && ctx_req_ready;

    if (clk_reset) begin
      if (cycle >= reset_since + RESET_SETTLE)
        check_reset_quiet();
      dsc_valid <= 0;
      ctx_req_valid <= 0;
      presented = 0;
      request_active = 0;
      request_waiting = 0;
      hold_dma = 0;
      hold_cpl = 0;
      hold_rsp = 0;
    end else begin
      // The hub takes no word between a whole message and its response.
      if (request_waiting && ctx_req_ready)
        error("ctx_req_ready high while a context request waits for its response");
      if (rsp_fire)
        request_waiting = 0;

      // count exception records when first offered
      if (cpl_valid && !hold_cpl && cpl_data[63:62] == KIND_EXCEPTION && cpl_data[43:41] inside {[1:5]})
        exceptions_offered[cpl_data[43:41]]++;

      // take outputs
      if (latency_armed && latency_start >= 0 && dma_valid) begin
        latency_last = int'(cycle - latency_start);
        latency_armed = 0;
      end
      if (dma_fire)
        take_command(dma_data);
      if (cpl_fire)
        take_completion(cpl_data);
      if (rsp_fire)
        take_response(ctx_rsp_data);
      check_senders();

      // accept and present descriptors
      for (int port = 0; port < 2; port++) begin
        if (measuring && dsc_valid[port] && !dsc_ready[port])
          stall_cycles[port]++;
        if (dsc_fire[port]) begin
          last_accept[port] = cycle;
          presented[port] = 0;
          book_segment(port, dsc_current[port]);
          if (schedule && generate_on[port]) begin
            if ((cycle - generate_due[port]) / generate_spacing > backlog_most[port])
              backlog_most[port] = (cycle - generate_due[port]) / generate_spacing;
            generate_due[port] = next_slot(generate_due[port]);
          end
        end
        if (dsc_fire[port] || !dsc_valid[port]) begin
          bit ready_to_send;
          ready_to_send = 0;
          if (dsc_items[port].size() > 0) begin
            if (cycle + 1 >= last_accept[port] + longint'(dsc_items[port][0].spacing) &&
                cycle >= longint'(dsc_items[port][0].not_before)) begin
              item = dsc_items[port].pop_front();
              ready_to_send = 1;
            end
          end else if (generate_on[port] && accepted[port] < generate_limit[port] && source_due(port) &&
                       random_below(1000) >= idle_permille) begin
            ready_to_send = generate_segment(port, item);
          end
          if (ready_to_send) begin
            dsc_current[port] = item;
            presented[port] = 1;
            dsc_valid[port] <= 1;
            dsc_data[port] <= item.data;
          end else begin
            dsc_valid[port] <= 0;
          end
        end else if (dropping && generate_on[port] && accepted[port] < generate_limit[port] &&
                     slot_open(cycle + 1)) begin
          slots_lost[port]++;
        end
      end
      if (schedule)
        count_behind();

      // accept and present request words
      if (request_fire) begin
        if (request_word == int'(request_now.words) - 1) begin
          request_active = 0;
          request_waiting = 1;
          book_request(request_now);
        end else begin
          request_word++;
          request_next = cycle + 1 + longint'(request_now.gap);
        end
      end
      if (!request_active && requests.size() > 0 && cycle + 1 >= longint'(requests[0].not_before)) begin
        request_now = requests.pop_front();
        request_active = 1;
        request_word = 0;
        request_next = cycle;
      end
      if (request_active && cycle + 1 >= request_next) begin
        ctx_req_valid <= 1;
        ctx_req_data <= request_now.word[request_word];
      end else begin
        ctx_req_valid <= 0;
      end
    end

    dma_ready <= ready_next(READY_DMA);
    cpl_ready <= ready_next(READY_CPL);
    ctx_rsp_ready <= ready_next(READY_RSP);
  end

  // Wait for cycles and idle ports
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    return dsc_items[0].size() == 0 && dsc_items[1].size() == 0 && presented == 0 &&
           requests.size() == 0 && !request_active && generate_on == 0;
  endfunction

  function automatic int busy_book();
    for (int h = 0; h < FLOWS; h++) begin
      if (!book[h].idle())
        return h;
    end
    return -1;
  endfunction

  function automatic bit all_idle();
    return drivers_idle() && expected_responses.size() == 0 && !exception_open && busy_book() < 0;
  endfunction

  // Wait for idle ports. One process does the waiting, so that its loop is
  // compiled once.
  bit idle_start = 0;
  bit idle_finished = 0;
  int idle_limit;

  initial begin
    longint start;
    int calm;
    int handle;
    forever begin
      wait (idle_start);
      idle_start = 0;
      start = cycle;
      calm = 0;
      while (calm < 20) begin
        @(posedge clk);
        if (all_idle())
          calm++;
        else
          calm = 0;
        if (cycle - start > idle_limit) begin
          handle = busy_book();
          if (handle >= 0)
            flow_error(9'(handle), {"still waiting: ", book[handle].pending()});
          error($sformatf("no idle after %0d cycles (drivers %b, responses %0d)", idle_limit, drivers_idle(),
                          expected_responses.size()));
          break;
        end
      end
      idle_finished = 1;
    end
  end

  task automatic wait_idle(int limit = 30000);
    idle_limit = limit;
    idle_start = 1;
    wait (idle_finished);
    idle_finished = 0;
  endtask

  task automatic wait_sent(int port);
    while (dsc_items[port].size() != 0 || presented[port])
      @(posedge clk);
  endtask

  task automatic wait_free(bit [8:0] handle, int limit = 20000);
    longint start;
    start = cycle;
    while (busy[handle]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        flow_error(handle, "no context response");
        return;
      end
    end
  endtask

  // Queue stimulus
  task automatic send(int port, bit [127:0] data, int spacing = 1, bit forwarded = 0);
    item_t item;
    item.data = data;
    item.spacing = 32'(spacing);
    item.forwarded = forwarded;
    item.not_before = 0;
    dsc_items[port].push_back(item);
  endtask

  task automatic send_at(int port, bit [127:0] data, longint not_before);
    item_t item;
    item.data = data;
    item.spacing = 1;
    item.forwarded = 0;
    item.not_before = 64'(not_before);
    dsc_items[port].push_back(item);
  endtask

  // Build a segment that ends in an exception code
  function automatic bit [127:0] code_segment(int code, int slice, int port, int k);
    case (code)
      1: return plan_segment(handle_of(slice, ABSENT_INDEX + port), 0, 10);
      2: return plan_segment(traffic[port][slice], 100, 0);
      3: return plan_segment(traffic[port][slice], 0, 10);
      4: return plan_segment(handle_of(slice, FULL_INDEX + port), 21000 + 10 * k, 5);
      default: return plan_segment(handle_of(slice, BROKEN_INDEX + port), 0, 10);
    endcase
  endfunction

  function automatic bit [127:0] segment_at(bit [8:0] handle, int offset, int length);
    segment_t s;
    s.seq = flow_base[handle] + 32'(offset);
    s.pb = random_word();
    s.length = 14'(length);
    s.handle = handle;
    return descriptor(s);
  endfunction

  function automatic request_t load_request(bit [8:0] handle, bit [31:0] base, bit [7:0] mask);
    request_t request;
    request = '0;
    request.kind = REQUEST_LOAD;
    request.handle = handle;
    request.base = base;
    request.mask = mask;
    for (int p = 0; p < PAGES; p++)
      request.frame[p] = random_frame();
    request.words = 5;
    request.word[0] = header_word(handle, base, mask);
    for (int k = 0; k < 4; k++)
      request.word[k + 1] = pages_word(request.frame[2 * k], request.frame[2 * k + 1]);
    return request;
  endfunction

  task automatic push_request(request_t request);
    if (request.kind != REQUEST_RAW)
      busy[request.handle] = 1;
    if (request.kind == REQUEST_LOAD)
      flow_base[request.handle] = request.base;
    requests.push_back(request);
  endtask

  task automatic load_flow(bit [8:0] handle, bit [31:0] base, bit [7:0] mask = 8'hFF);
    push_request(load_request(handle, base, mask));
    wait_free(handle);
    plan[handle] = '0;
    plan[handle].active = 1;
    plan[handle].base = base;
  endtask

  task automatic evict_flow(bit [8:0] handle, bit wait_answer = 1);
    request_t request;
    request = '0;
    request.kind = REQUEST_EVICT;
    request.handle = handle;
    request.words = 1;
    request.word[0] = evict_word(handle);
    push_request(request);
    plan[handle].active = 0;
    if (wait_answer)
      wait_free(handle);
  endtask

  function automatic bit [31:0] random_base();
    // let some windows cross the top of the sequence space
    if (random_below(4) == 0)
      return 32'hFFFF_FFFF - 32'(random_below(40000));
    return random_word();
  endfunction

  function automatic bit [8:0] handle_of(int slice, int index);
    return {2'(slice), 7'(index)};
  endfunction

  // Load generator flows, index 2j + port in every slice
  task automatic load_traffic(int per_slice_port);
    bit [8:0] handle;
    traffic[0].delete();
    traffic[1].delete();
    hot_start = '{0, 0};
    hot_count = '{0, 0};
    for (int j = 0; j < per_slice_port && 2 * j < TRAFFIC_INDICES; j++) begin
      // Loops that wait stay rolled. Verilator would otherwise copy every
      // pass into the calling coroutine, which then takes many minutes to
      // compile.
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++) begin
        /*verilator unroll_disable*/
        for (int port = 0; port < 2; port++) begin
          handle = handle_of(slice, 2 * j + port);
          load_flow(handle, random_base());
          traffic[port].push_back(handle);
        end
      end
    end
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 2; port++) begin
        handle = handle_of(slice, FULL_INDEX + port);
        load_flow(handle, random_base());
        for (int i = 0; i < reference.holes; i++)
          send(port, plan_segment(handle, 20000 + 2000 * i, 10));
        arm(GROUP_CONTEXT, slice, 1);
        load_flow(handle_of(slice, BROKEN_INDEX + port), random_base());
      end
    end
    wait_idle();
    note($sformatf("%0d flows loaded", traffic[0].size() + traffic[1].size()));
  endtask

  task automatic set_ready(int which, int mode, int percent = 50);
    ready_mode[which] = mode;
    ready_percent[which] = percent;
    ready_run[which] = 0;
  endtask

  task automatic start_traffic(int spacing, longint count);
    generate_spacing = spacing;
    generate_due = '{cycle + 1, cycle + 1};
    backlog_most = '{0, 0};
    slot_base = cycle + 1;
    slot_count = count;
    slot_accepted = accepted;
    slots_behind_most = '{0, 0};
    slots_lost = '{0, 0};
    generate_limit[0] = accepted[0] + count;
    generate_limit[1] = accepted[1] + count;
    generate_on = 2'b11;
  endtask

  task automatic finish_traffic();
    longint start;
    start = cycle;
    while (accepted[0] < generate_limit[0] || accepted[1] < generate_limit[1]) begin
      @(posedge clk);
      if ((cycle - start) % 4000 == 0)
        note($sformatf("accepted %0d + %0d", accepted[0], accepted[1]));
      if (cycle - start > 100000) begin
        error("traffic stopped before its end");
        break;
      end
    end
    generate_on = 0;
    wait_sent(0);
    wait_sent(1);
  endtask

  // Recycle exhausted windows during traffic
  bit recycle_on;
  bit recycle_busy;

  task automatic recycle_flows(int evict_permille);
    bit [8:0] handle;
    segment_t current;
    bit [31:0] base;
    while (recycle_on) begin
      wait_cycles(40);
      for (int port = 0; port < 2 && recycle_on; port++) begin
        foreach (traffic[port][i]) begin
          handle = traffic[port][i];
          current = fields(dsc_current[port].data);
          if (recycle_on && plan[handle].active && book[handle].quiet() && !busy[handle] &&
              !(presented[port] && current.handle == handle) &&
              (plan[handle].spent || random_below(1000) < evict_permille)) begin
            base = plan[handle].base + 32'(plan[handle].cursor) + 32'(random_below(1000));
            recycle_busy = 1;
            busy[handle] = 1;
            evict_flow(handle);
            load_flow(handle, base);
            recycle_busy = 0;
          end
        end
      end
    end
  endtask

  task automatic start_recycling(int evict_permille);
    recycle_on = 1;
    fork
      recycle_flows(evict_permille);
    join_none
  endtask

  task automatic stop_recycling();
    recycle_on = 0;
    while (recycle_busy)
      @(posedge clk);
  endtask

  // Check apb_pready while the bridge is held in reset, from the third pclk
  // edge after presetn falls to the fourth after it rises. The power-up reset
  // is skipped, because the synchronizer is undefined at its first edges.
  int preset_low_edges;
  int preset_high_edges;
  bit bridge_held;
  bit bridge_watched;
  int pclk_calm;
  int preset_calm;

  always @(posedge pclk) begin
    if (bridge_held && apb_pready)
      error("apb_pready high while the APB bridge is held in reset");
    if (preset_calm >= 6 && apb_pready && !(apb_psel && apb_penable))
      error("apb_pready high outside an access phase");
    pclk_calm = presetn && rst_n ? pclk_calm + 1 : 0;
    preset_calm = presetn ? preset_calm + 1 : 0;
    if (!bridge_watched) begin
      preset_low_edges = 0;
      preset_high_edges = 0;
    end else if (!presetn) begin
      preset_low_edges++;
      preset_high_edges = 0;
    end else if (preset_low_edges > 0) begin
      preset_high_edges++;
    end
    bridge_held = preset_low_edges >= 3 && (!presetn || preset_high_edges <= 4);
    if (presetn && preset_high_edges > 4)
      preset_low_edges = 0;
  end

  // APB master. One process drives the bus, so that the access sequence is
  // compiled once rather than at every register access. Inputs change 1 ns
  // after a pclk edge, away from the design's sampling edge. A held access
  // keeps psel and penable high through presetn until the bridge answers.
  bit apb_start = 0;
  bit apb_finished = 0;
  bit apb_held;
  bit apb_write_asked;
  bit [11:0] apb_address_asked;
  bit [31:0] apb_value_asked;
  bit [31:0] apb_data_got;
  bit apb_failed_got;
  bit apb_aborted_got;
  int apb_waits_got;
  int apb_after_reset_got;
  int apb_offered_at_setup [6];

  initial begin
    int low_edges;
    int high_edges;
    bit timed;
    forever begin
      wait (apb_start);
      apb_start = 0;
      apb_data_got = 0;
      apb_failed_got = 0;
      apb_aborted_got = 0;
      apb_waits_got = 0;
      apb_after_reset_got = -1;
      low_edges = 0;
      high_edges = 0;

      // setup phase
      @(posedge pclk);
      #1ns;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = apb_write_asked;
      apb_paddr = apb_address_asked;
      apb_pwdata = apb_value_asked;
      apb_offered_at_setup = exceptions_offered;
      @(posedge pclk);
      if (!presetn && !apb_held) begin
        apb_aborted_got = 1;
      end else begin

        // access phase
        #1ns;
        apb_penable = 1;
        timed = pclk_calm >= 20;
        forever begin
          @(posedge pclk);
          if (!presetn && !apb_held) begin
            apb_aborted_got = 1;
            break;
          end
          apb_waits_got++;
          if (!presetn) begin
            low_edges++;
            high_edges = 0;
            apb_after_reset_got = -1;
          end else if (low_edges > 0) begin
            high_edges++;
            if (high_edges == 4)
              apb_after_reset_got = 0;
            else if (apb_after_reset_got >= 0)
              apb_after_reset_got++;
          end
          if (apb_pready) begin
            apb_data_got = apb_prdata;
            apb_failed_got = apb_pslverr;
            if (timed && pclk_calm > apb_waits_got && apb_waits_got > 12)
              error($sformatf("APB access to %h took %0d pclk cycles", apb_address_asked, apb_waits_got));
            break;
          end
          if (apb_waits_got > APB_TIMEOUT) begin
            error($sformatf("APB access to %h never completed", apb_address_asked));
            break;
          end
        end
      end

      // end the access
      #1ns;
      apb_psel = 0;
      apb_penable = 0;
      apb_finished = 1;
    end
  end

  task automatic apb_run(bit write, bit [11:0] address, bit [31:0] value, bit held);
    apb_write_asked = write;
    apb_address_asked = address;
    apb_value_asked = value;
    apb_held = held;
    apb_start = 1;
    wait (apb_finished);
    apb_finished = 0;
  endtask

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] value,
                            output bit [31:0] data, output bit failed, output bit aborted,
                            output int waits);
    apb_run(write, address, value, 0);
    data = apb_data_got;
    failed = apb_failed_got;
    aborted = apb_aborted_got;
    waits = apb_waits_got;
  endtask

  // after_reset counts pclk edges from the bridge leaving reset, or is -1
  task automatic apb_access_held(input bit write, input bit [11:0] address, input bit [31:0] value,
                                 output bit [31:0] data, output bit failed, output int after_reset);
    apb_run(write, address, value, 1);
    data = apb_data_got;
    failed = apb_failed_got;
    after_reset = apb_after_reset_got;
  endtask

  function automatic void register_written(bit [11:0] address, bit [31:0] value);
    if (address == REG_CONTROL && value[0])
      reference.clear_exceptions();
    if (address == REG_ECC_INJECT) begin
      inject_register = value & 32'h1F;
      if (value[8] && value[1:0] != 2'(GROUP_QUEUE))
        reference.arm(int'(value[1:0]), int'(value[3:2]), value[4]);
    end
    if (address == REG_STATUS)
      reference.clear_status(value[0], value[1]);
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] data;
    bit failed;
    bit aborted;
    int waits;
    apb_access(1, address, value, data, failed, aborted, waits);
    if (failed)
      error($sformatf("APB write of %h to %h ended with pslverr", value, address));
    else
      register_written(address, value);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit failed;
    bit aborted;
    int waits;
    apb_access(0, address, 0, data, failed, aborted, waits);
    if (failed)
      error($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected)
      error($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic check_status();
    bit [31:0] data;
    string text;
    reg_read(REG_STATUS, data);
    text = reference.status_mismatch(data);
    if (text != "")
      error(text);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3);
  endtask

  // Compare registers with the model when idle
  task automatic check_registers();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ECC_INJECT, inject_register);
    check_status();
    /*verilator unroll_disable*/
    for (int code = 1; code <= 5; code++)
      reg_expect(REG_EXC_COUNT1 + 12'(4 * (code - 1)), reference.exceptions[code]);
    note($sformatf("registers checked, exceptions %0d %0d %0d %0d %0d", reference.exceptions[1],
                   reference.exceptions[2], reference.exceptions[3], reference.exceptions[4],
                   reference.exceptions[5]));
  endtask

  // Counters read while traffic runs must lie between what has left on cpl_
  // and what the model has decided.
  task automatic check_counters_live();
    bit [31:0] data;
    int low;
    bit [31:0] high;
    /*verilator unroll_disable*/
    for (int code = 1; code <= 5; code++) begin
      low = exceptions_seen[code];
      reg_read(REG_EXC_COUNT1 + 12'(4 * (code - 1)), data);
      high = reference.exceptions[code];
      if (data < 32'(low) || data > high)
        error($sformatf("EXC_COUNT%0d reads %0d during traffic, outside %0d..%0d", code, data, low, high));
    end
  endtask

  function automatic void forget_all();
    foreach (book[h])
      book[h] = new();
    expected_responses.delete();
    busy = 0;
    foreach (lost_flow[i])
      lost_flow[i] = -1;
    exception_open = 0;
    foreach (plan[h])
      plan[h].active = 0;
  endfunction

  // Hold a flow while a context request races its own segments, then take
  // the first order that explains every output, because the specification
  // leaves that order free.
  task automatic hold_flow(bit [8:0] handle);
    book[handle].held = 1;
    book[handle].sightings.delete();
  endtask

  task automatic settle_held(bit [8:0] handle);
    longint start;
    int last_size;
    longint last_change;
    start = cycle;
    last_size = -1;
    last_change = cycle;
    forever begin
      @(posedge clk);
      if (book[handle].sightings.size() != last_size) begin
        last_size = book[handle].sightings.size();
        last_change = cycle;
      end
      if (drivers_idle() && cycle - last_change > 200)
        break;
      if (cycle - start > 20000) begin
        flow_error(handle, "held flow never settled");
        break;
      end
    end
  endtask

  task automatic resolve_flow(bit [8:0] handle, bit [127:0] segments [$], request_t request, output int position);
    model trial;
    flow_book trial_book;
    bit [127:0] answer;
    string text;
    string reasons;
    position = -1;
    reasons = "";
    for (int split = 0; split <= segments.size(); split++) begin
      trial = reference.copy();
      trial_book = book[handle].copy();
      for (int i = 0; i < segments.size(); i++) begin
        if (i == split) begin
          if (request.kind == REQUEST_LOAD) begin
            answer = trial.load(request.handle, request.base, request.mask, request.frame);
          end else begin
            answer = trial.evict(request.handle);
            trial_book.expect_marker();
          end
        end
        trial_book.expect_outcome(fields(segments[i]), trial.segment(segments[i]));
      end
      if (split == segments.size()) begin
        if (request.kind == REQUEST_LOAD) begin
          answer = trial.load(request.handle, request.base, request.mask, request.frame);
        end else begin
          answer = trial.evict(request.handle);
          trial_book.expect_marker();
        end
      end
      text = trial_book.replay(book[handle].sightings, answer);
      if (text == "") begin
        position = split;
        foreach (book[handle].sightings[i]) begin
          if (book[handle].sightings[i].kind == SEEN_EXCEPTION)
            exceptions_seen[book[handle].sightings[i].data[43:41]]++;
        end
        reference = trial;
        book[handle] = trial_book;
        busy[handle] = 0;
        return;
      end
      reasons = {reasons, $sformatf(" [request after %0d segments: %s]", split, text)};
    end
    flow_error(handle, {"no order of request and segments explains the outputs:", reasons});
    book[handle] = new();
    busy[handle] = 0;
  endtask

  // Start and end a core reset
  task automatic core_reset_start();
    rst_n = 0;
    clk_reset = 1;
    reset_since = cycle;
    dsc_items[0].delete();
    dsc_items[1].delete();
    requests.delete();
    generate_on = 0;
    forget_all();
    reference.core_reset();
    inject_register = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    clk_reset = 0;
    queue_words = '{0, 0, 0, 0};
  endtask

  // Split a comma-separated list of test names
  function automatic void split_names(string list, output string names [$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Start the next test of a run from a core reset, with the traffic
  // settings at their start values
  task automatic restart_core();
    wait_idle();
    check_registers();
    note("core reset before the next test");
    #0.3ns;
    core_reset_start();
    test_mode = 0;
    set_ready(READY_DMA, READY_ALWAYS);
    set_ready(READY_CPL, READY_ALWAYS);
    set_ready(READY_RSP, READY_ALWAYS);
    short_segments = 0;
    hot_size = 0;
    hot_step = 1;
    exception_permille = 0;
    fill_permille = 0;
    skip_permille = 0;
    idle_permille = 0;
    schedule = 0;
    dropping = 0;
    slot_gap = 0;
    wait_cycles(30);
    #0.3ns;
    core_reset_end();
    core_settle();
  endtask

  // Finish the run
  task automatic finish_run();
    wait_idle();
    check_registers();
    note($sformatf("segments %0d + %0d, commands %0d, records %0d", accepted[0], accepted[1], commands_total,
                   records_total));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  function automatic real rate_mpps(int port);
    if (measure_count[port] < 2)
      return 0.0;
    return real'(measure_count[port] - 1) / real'(measure_last[port] - measure_first[port]) * 1000.0 / period_ns;
  endfunction

  task automatic start_measure(longint skip);
    measure_skip = skip;
    measure_count[0] = 0;
    measure_count[1] = 0;
    stall_cycles = '{0, 0};
    measuring = 1;
  endtask

  // Match a held flow against every interleaving of the two ports
  task automatic resolve_ports(bit [8:0] handle, bit [127:0] first [$], bit [127:0] second [$]);
    model trial;
    flow_book trial_book;
    bit [127:0] order [$];
    string text;
    string reasons;
    int total;
    int taken [2];
    total = first.size() + second.size();
    reasons = "";
    for (int mask = 0; mask < (1 << total); mask++) begin
      if ($countones(mask) != second.size())
        continue;
      order.delete();
      taken = '{0, 0};
      for (int i = 0; i < total; i++) begin
        if (mask[i]) begin
          order.push_back(second[taken[1]]);
          taken[1]++;
        end else begin
          order.push_back(first[taken[0]]);
          taken[0]++;
        end
      end
      trial = reference.copy();
      trial_book = book[handle].copy();
      foreach (order[i])
        trial_book.expect_outcome(fields(order[i]), trial.segment(order[i]));
      text = trial_book.replay(book[handle].sightings, '0, 0);
      if (text == "") begin
        foreach (book[handle].sightings[i]) begin
          if (book[handle].sightings[i].kind == SEEN_EXCEPTION)
            exceptions_seen[book[handle].sightings[i].data[43:41]]++;
        end
        reference = trial;
        book[handle] = trial_book;
        note($sformatf("flow %0d.%0d: port 1 took places %b", handle[8:7], handle[6:0], mask[3:0]));
        return;
      end
      reasons = {reasons, $sformatf(" [order %b: %s]", mask[3:0], text)};
    end
    flow_error(handle, {"no order of the two ports' segments explains the outputs:", reasons});
    book[handle] = new();
  endtask

  // Send one flow's segments on both ports at once
  task automatic both_ports_one_flow();
    bit [8:0] handle;
    bit [127:0] lists [2][$];
    longint start;
    int lead;
    generate_on = 0;
    wait_idle();
    /*verilator unroll_disable*/
    for (int round = 0; round < 24; round++) begin
      handle = traffic[round % 2][round % traffic[0].size()];
      plan[handle].active = 0;
      evict_flow(handle);
      load_flow(handle, random_base());
      plan[handle].active = 0;
      wait_idle();
      lists[0].delete();
      lists[1].delete();
      case (round % 6)
        0: begin
          lists[0].push_back(segment_at(handle, 0, 100));
          lists[1].push_back(segment_at(handle, 100, 100));
        end
        1: begin
          lists[0].push_back(segment_at(handle, 0, 100));
          lists[1].push_back(segment_at(handle, 0, 100));
        end
        2: begin
          lists[0].push_back(segment_at(handle, 100, 100));
          lists[1].push_back(segment_at(handle, 0, 100));
        end
        3: begin
          lists[0].push_back(segment_at(handle, 0, 50));
          lists[0].push_back(segment_at(handle, 50, 50));
          lists[1].push_back(segment_at(handle, 200, 100));
          lists[1].push_back(segment_at(handle, 100, 100));
        end
        4: begin
          lists[0].push_back(segment_at(handle, 0, 4196));
          lists[1].push_back(segment_at(handle, 50, 10));
        end
        default: begin
          lists[0].push_back(segment_at(handle, 10, 10));
          lists[1].push_back(segment_at(handle, 10, 20));
          lists[1].push_back(segment_at(handle, 0, 10));
        end
      endcase
      hold_flow(handle);
      start = cycle + 4;
      lead = round / 6 - 1;
      foreach (lists[0][i])
        send_at(0, lists[0][i], start + (lead < 0 ? 1 : 0));
      foreach (lists[1][i])
        send_at(1, lists[1][i], start + (lead > 0 ? lead : 0));
      wait_sent(0);
      wait_sent(1);
      settle_held(handle);
      resolve_ports(handle, lists[0], lists[1]);
    end
    note("segments of one flow on both ports matched");
  endtask

  // Fill the overflow register of a port with a descriptor for a slow slice
  // while the holding register of another slice drains.
  task automatic ingress_patterns();
    bit [8:0] slow;
    bit [8:0] other;
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int target = 0; target < 4; target++) begin
        /*verilator unroll_disable*/
        for (int side = 0; side < 4; side++) begin
          if (side == target)
            continue;
          slow = traffic[port][target];
          other = traffic[port][side];
          send(port, plan_segment(other, int'(plan[other].cursor), 6));
          for (int i = 0; i < 3; i++) begin
            send(port, plan_segment(slow, int'(plan[slow].cursor) + 8000 * i + 4090, 8000));
          end
          send(port, plan_segment(other, int'(plan[other].cursor) + 6, 6));
          plan[other].cursor += 12;
          wait_idle();
          evict_flow(slow);
          load_flow(slow, random_base());
        end
      end
    end
    note("holding and overflow registers exercised");
  endtask

  // Run both ports at one segment per two cycles
  task automatic workload_steps();
    real rate [2];
    real lower;
    load_traffic(16);
    wait_idle();
    ingress_patterns();
    short_segments = 1;
    hot_size = 16;
    hot_step = 140;
    exception_permille = 20;
    fill_permille = 60;
    skip_permille = 60;
    idle_permille = 0;
    start_measure(accepted[0] + 200);
    note("workload started");
    schedule = 1;
    start_traffic(2, 9000);
    while (generate_on != 0) begin
      wait_cycles(2000);
      note($sformatf("accepted %0d + %0d", accepted[0], accepted[1]));
      if (accepted[0] >= generate_limit[0] && accepted[1] >= generate_limit[1])
        generate_on = 0;
    end
    measuring = 0;
    schedule = 0;
    rate[0] = rate_mpps(0);
    rate[1] = rate_mpps(1);
    lower = rate[0] < rate[1] ? rate[0] : rate[1];
    note($sformatf("port 0 %0.1f Mpps, port 1 %0.1f Mpps over %0d and %0d segments, %0d and %0d cycles stalled",
                   rate[0], rate[1], measure_count[0], measure_count[1], stall_cycles[0], stall_cycles[1]));
    note($sformatf("a descriptor waited at most %0d and %0d slots behind its schedule", backlog_most[0],
                   backlog_most[1]));
    $display("FIGURE port_mpps %0.1f", lower);
    if (lower < PORT_MPPS_MIN)
      error($sformatf("port rate %0.1f Mpps is below %0.1f", lower, PORT_MPPS_MIN));
    if (backlog_most[0] > BACKLOG_MAX || backlog_most[1] > BACKLOG_MAX)
      error($sformatf("a descriptor fell more than %0d slots behind its schedule", BACKLOG_MAX));
    both_ports_one_flow();
    fork frame_rates(); join
  endtask

  // Run one kind of source on both ports for a number of descriptors
  task automatic frame_run(bit drop, int gap, int count);
    dropping = drop;
    schedule = !drop;
    slot_gap = gap;
    start_measure(accepted[0] + 200);
    start_traffic(2, count);
    finish_traffic();
    measuring = 0;
    schedule = 0;
    dropping = 0;
    wait_idle();
  endtask

  // Run 6-byte segments of 32 flows, eight in each slice and each in order,
  // on both ports with dma_ready and cpl_ready high. Every segment gives one
  // placement command and one release.
  task automatic frame_rates();
    bit [8:0] handle;
    real rate [2];
    longint worst;
    generate_on = 0;
    wait_idle();
    traffic[0].delete();
    traffic[1].delete();
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++) begin
        /*verilator unroll_disable*/
        for (int port = 0; port < 2; port++) begin
          handle = handle_of(slice, 2 * j + port);
          evict_flow(handle);
          load_flow(handle, random_base());
          traffic[port].push_back(handle);
        end
      end
    end
    wait_idle();
    short_segments = 1;
    hot_size = 0;
    exception_permille = 0;
    fill_permille = 0;
    skip_permille = 0;
    idle_permille = 0;

    // catch up at 595.2 Mpps
    note($sformatf("minimum-size segments at 595.2 Mpps, catching-up source, %0d slots", FRAME_SLOTS));
    frame_run(0, FRAME_SLOT_GAP, FRAME_SLOTS);
    rate[0] = rate_mpps(0);
    rate[1] = rate_mpps(1);
    worst = slots_behind_most[0] > slots_behind_most[1] ? slots_behind_most[0] : slots_behind_most[1];
    note($sformatf("port 0 %0.1f Mpps, port 1 %0.1f Mpps, at most %0d and %0d slots behind", rate[0], rate[1],
                   slots_behind_most[0], slots_behind_most[1]));
    $display("FIGURE frame_backlog_slots %0d", worst);
    if (worst > FRAME_BACKLOG_MAX)
      error($sformatf("catching-up source at 595.2 Mpps fell %0d slots behind, more than %0d", worst,
                      FRAME_BACKLOG_MAX));

    // drop slots at 595.2 Mpps
    note($sformatf("minimum-size segments at 595.2 Mpps, dropping source, %0d descriptors", FRAME_SLOTS));
    frame_run(1, FRAME_SLOT_GAP, FRAME_SLOTS);
    rate[0] = rate_mpps(0);
    rate[1] = rate_mpps(1);
    note($sformatf("port 0 %0.1f Mpps, port 1 %0.1f Mpps, %0d and %0d slots lost", rate[0], rate[1], slots_lost[0],
                   slots_lost[1]));
    $display("FIGURE frame_dropping_mpps %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);
    for (int port = 0; port < 2; port++) begin
      if (rate[port] < FRAME_DROPPING_MPPS_MIN)
        error($sformatf("dropping source at 595.2 Mpps gets %0.1f Mpps on port %0d, below %0.1f", rate[port], port,
                        FRAME_DROPPING_MPPS_MIN));
    end

    // Catch up at 600.2 Mpps. Only the figures are printed, as no bound is
    // set for this traffic at the full slot rate.
    note($sformatf("minimum-size segments at 600.2 Mpps, catching-up source, %0d slots", FRAME_SLOTS_600));
    frame_run(0, 0, FRAME_SLOTS_600);
    rate[0] = rate_mpps(0);
    rate[1] = rate_mpps(1);
    worst = slots_behind_most[0] > slots_behind_most[1] ? slots_behind_most[0] : slots_behind_most[1];
    note($sformatf("port 0 %0.1f Mpps, port 1 %0.1f Mpps, at most %0d and %0d slots behind", rate[0], rate[1],
                   slots_behind_most[0], slots_behind_most[1]));
    $display("FIGURE frame_backlog_600_slots %0d", worst);
    $display("FIGURE frame_600_mpps %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);
  endtask

  // Measure the latency without contention
  task automatic latency_steps();
    bit [8:0] handle;
    int worst;
    int offset;
    int length;
    int per_slice [4];
    load_traffic(2);
    wait_idle();
    worst = 0;
    per_slice = '{default: 0};
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 64; trial++) begin
      int port;
      int slice;
      port = trial % 2;
      slice = (trial / 2) % 4;
      handle = handle_of(slice, 2 * ((trial / 8) % 2) + port);
      offset = int'(plan[handle].cursor);
      length = random_range(1, 2500);
      if (trial % 5 == 4)
        offset = offset + random_range(1, 50);
      plan[handle].cursor = 16'(offset + length);
      wait_cycles(random_range(0, 3));
      latency_start = -1;
      latency_armed = 1;
      send(port, segment_at(handle, offset, length));
      wait_idle();
      if (latency_armed) begin
        error("no placement command seen for a latency trial");
        latency_armed = 0;
      end else begin
        if (latency_last > worst)
          worst = latency_last;
        if (latency_last > per_slice[slice])
          per_slice[slice] = latency_last;
      end
    end
    note($sformatf("longest latency per slice: %0d %0d %0d %0d cycles", per_slice[0], per_slice[1], per_slice[2],
                   per_slice[3]));
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_MAX)
      error($sformatf("latency %0d cycles is above %0d", worst, LATENCY_MAX));
  endtask

  // Run one port into one slice
  task automatic one_slice_steps();
    bit [8:0] handle;
    int offset [8];
    real rate;
    real lowest;
    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      load_flow(handle_of(0, 2 * j), random_base());
      offset[j] = 0;
    end
    wait_idle();
    lowest = 1.0e9;
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 2; phase++) begin
      start_measure(accepted[0] + 20);
      for (int i = 0; i < 1500; i++) begin
        int j;
        j = phase == 0 ? 0 : i % 8;
        handle = handle_of(0, 2 * j);
        send(0, segment_at(handle, offset[j], 6), 2);
        offset[j] += 6;
      end
      wait_sent(0);
      measuring = 0;
      rate = rate_mpps(0);
      if (phase == 0)
        note($sformatf("one flow: %0.1f Mpps over %0d segments", rate, measure_count[0]));
      else
        note($sformatf("eight flows: %0.1f Mpps over %0d segments", rate, measure_count[0]));
      if (rate < lowest)
        lowest = rate;
      wait_idle();
    end
    note($sformatf("one slice sustains %0.1f Mpps", lowest));
    if (lowest < PORT_MPPS_MIN)
      error($sformatf("one slice sustains %0.1f Mpps, below %0.1f", lowest, PORT_MPPS_MIN));
  endtask

  // Give every flow a record behind a stalled cpl_, then a second update.
  // Only the records that the queue has already read ahead may stay apart,
  // and a flow whose record lies deeper than that must show one release.
  task automatic sweep_records(int read_ahead);
    bit [8:0] handle;
    int split;
    sweeping = 1;
    sweep_count = '{0, 0, 0, 0};
    foreach (sweep_index[h])
      sweep_index[h] = -1;
    set_ready(READY_CPL, READY_LOW);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < 2; port++) begin
        foreach (traffic[port][i]) begin
          handle = traffic[port][i];
          send(port, plan_segment(handle, 10 * round, 10), 2);
        end
      end
      wait_sent(0);
      wait_sent(1);
      wait_cycles(100);
    end
    set_ready(READY_CPL, READY_ALWAYS);
    wait_idle();
    split = 0;
    for (int port = 0; port < 2; port++) begin
      foreach (traffic[port][i]) begin
        handle = traffic[port][i];
        plan[handle].cursor = 20;
        if (sweep_index[handle] < 0) begin
          flow_error(handle, "no release in the record sweep");
        end else if (book[handle].released.size() > 1) begin
          split++;
          if (sweep_index[handle] >= read_ahead)
            flow_error(handle, $sformatf("record %0d of its slice behind a stalled cpl_ took no second update",
                                         sweep_index[handle]));
        end
      end
    end
    sweeping = 0;
    note($sformatf("record sweep: %0d of %0d flows left two records", split, traffic[0].size() + traffic[1].size()));
  endtask

  // Take the next in-order segment of a flow
  function automatic bit [127:0] next_segment(bit [8:0] handle, int length);
    bit [127:0] word;
    word = plan_segment(handle, int'(plan[handle].cursor), length);
    plan[handle].cursor += 16'(length);
    return word;
  endfunction

  function automatic bit [127:0] filler(int slice);
    return plan_segment(handle_of(slice, ABSENT_INDEX + slice / 2), 0, 10);
  endfunction

  // Walk target records through every quarter of each completion queue. A
  // record with more than 16 words ahead of it must take every update of
  // its flow, and three steps later a new update must open a new record.
  task automatic queue_quarters();
    bit [8:0] target [4][7];
    int need [4];
    int position [4];
    longint start_words [4];
    int releases_before [4];
    bit settled;
    bit sending;
    bit [8:0] handle;
    /*verilator unroll_disable*/
    for (int step = 0; step < 7; step++) begin

      // move each write pointer 40 to 200 words before the target slot
      settled = 0;
      while (!settled) begin
        wait_idle();
        settled = 1;
        /*verilator unroll_disable*/
        for (int slice = 0; slice < 4; slice++) begin
          need[slice] = ((step % 4) * 128 + 64 - int'(queue_words[slice] % 512) + 512) % 512;
          if (need[slice] < 40 || need[slice] > 200) begin
            settled = 0;
            for (int i = 0; i < (need[slice] + 392) % 512 / 2; i++)
              send(slice / 2, filler(slice));
          end
        end
      end

      // bury the targets behind a stalled cpl_
      set_ready(READY_CPL, READY_LOW);
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++) begin
        start_words[slice] = queue_words[slice];
        position[slice] = 2 * (need[slice] / 2);
        for (int i = 0; i < need[slice] / 2; i++)
          send(slice / 2, filler(slice));
        target[slice][step] = handle_of(slice, 2 * step + 2);
        releases_before[slice] = book[target[slice][step]].releases;
        send(slice / 2, next_segment(target[slice][step], 6));
      end
      wait_sent(0);
      wait_sent(1);
      wait_cycles(60);

      // update the targets while cpl_ trickles
      set_ready(READY_CPL, READY_RANDOM, 50);
      sending = 1;
      while (sending) begin
        sending = 0;
        /*verilator unroll_disable*/
        for (int slice = 0; slice < 4; slice++) begin
          if (position[slice] - int'(queue_words[slice] - start_words[slice]) > 24) begin
            send(slice / 2, next_segment(target[slice][step], 6));
            sending = 1;
          end
        end
        wait_cycles(12);
      end
      set_ready(READY_CPL, READY_ALWAYS);
      wait_idle();
      for (int slice = 0; slice < 4; slice++) begin
        handle = target[slice][step];
        if (book[handle].releases != releases_before[slice] + 1)
          flow_error(handle, $sformatf("%0d records for updates behind %0d queue words in quarter %0d",
                                       book[handle].releases - releases_before[slice], position[slice], step % 4));
      end

      // update the targets of three steps ago
      if (step >= 3) begin
        /*verilator unroll_disable*/
        for (int slice = 0; slice < 4; slice++) begin
          handle = target[slice][step - 3];
          releases_before[slice] = book[handle].releases;
          send(slice / 2, next_segment(handle, 6));
        end
        wait_idle();
        for (int slice = 0; slice < 4; slice++) begin
          handle = target[slice][step - 3];
          if (book[handle].releases != releases_before[slice] + 1)
            flow_error(handle, "an update long after the flow's record was sent gave no record of its own");
        end
      end
      note($sformatf("queue quarter %0d: targets %0d %0d %0d %0d words deep", step % 4, position[0], position[1],
                     position[2], position[3]));
    end
  endtask

  // Release bursts of updates after dma_ready stalls, so that an update
  // meets the pending table write of the one before it
  task automatic table_forwarding();
    bit [8:0] flows [3];
    int releases_before [3];
    int expected [3];
    bit after_exception [3];
    int order [$];
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      /*verilator unroll_disable*/
      for (int pattern = 0; pattern < 5; pattern++) begin
        wait_idle();
        for (int k = 0; k < 3; k++) begin
          flows[k] = handle_of(slice, 20 + 2 * k);
          releases_before[k] = book[flows[k]].releases;
          expected[k] = 0;
          after_exception[k] = 1;
        end

        // bury the records below the read-ahead
        set_ready(READY_CPL, READY_LOW);
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++)
          send(0, filler(slice));
        wait_sent(0);
        wait_cycles(40);

        // Queue updates behind stalled commands. An entry of 10 or more is
        // an overlap exception of flow entry - 10.
        set_ready(READY_DMA, READY_LOW);
        case (pattern)
          0: order = '{0, 1, 0};
          1: order = '{0, 0};
          2: order = '{0, 1, 2, 0};
          3: order = '{0, 1, 0, 1, 0};
          default: order = '{0, 10, 1, 0};
        endcase
        foreach (order[i]) begin
          if (order[i] >= 10) begin
            send(0, plan_segment(flows[order[i] - 10], 0, 6), 2);
            after_exception[order[i] - 10] = 1;
          end else begin
            send(0, next_segment(flows[order[i]], 6), 2);
            if (after_exception[order[i]])
              expected[order[i]]++;
            after_exception[order[i]] = 0;
          end
        end
        wait_sent(0);
        wait_cycles(40);
        set_ready(READY_DMA, READY_ALWAYS);
        wait_cycles(60);
        set_ready(READY_CPL, READY_ALWAYS);
        wait_idle();
        for (int k = 0; k < 3; k++) begin
          if (book[flows[k]].releases != releases_before[k] + expected[k])
            flow_error(flows[k], $sformatf("%0d records where %0d must hold its updates after a dma_ stall",
                                           book[flows[k]].releases - releases_before[k], expected[k]));
        end
      end
      note($sformatf("update bursts of slice %0d coalesced", slice));
    end
  endtask

  // Close every flow's buried record with an exception between its updates.
  // The first update after the exception must open a new record, and the
  // next one must merge into it. Each round ends one cycle later than the one
  // before and dma_ready stalls at random, so that successive table reads of
  // a flow fall on cycles of both parities.
  task automatic reopen_records();
    bit [8:0] handle;
    int releases_before [FLOWS];
    /*verilator unroll_disable*/
    for (int group = 0; group < 5; group++) begin
      wait_idle();

      // bury the records below the read-ahead
      set_ready(READY_CPL, READY_LOW);
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++) begin
        for (int i = 0; i < 8; i++)
          send(slice / 2, filler(slice));
      end
      wait_sent(0);
      wait_sent(1);
      wait_cycles(40);

      // two updates and an overlap, twice, then two updates
      set_ready(READY_DMA, READY_RANDOM, 80);
      /*verilator unroll_disable*/
      for (int round = 0; round < 8; round++) begin
        for (int port = 0; port < 2; port++) begin
          foreach (traffic[port][i]) begin
            if (i / 4 % 5 != group)
              continue;
            handle = traffic[port][i];
            if (round == 0)
              releases_before[handle] = book[handle].releases;
            if (round == 2 || round == 5)
              send(port, plan_segment(handle, 0, 6), 2);
            else
              send(port, next_segment(handle, 6), 2);
          end
        end
        wait_sent(0);
        wait_sent(1);
        wait_cycles(40 + round);
      end
      set_ready(READY_DMA, READY_ALWAYS);
      set_ready(READY_CPL, READY_ALWAYS);
      wait_idle();

      // expect one record for each pair of updates
      for (int port = 0; port < 2; port++) begin
        foreach (traffic[port][i]) begin
          if (i / 4 % 5 != group)
            continue;
          handle = traffic[port][i];
          if (book[handle].releases != releases_before[handle] + 3)
            flow_error(handle, $sformatf("%0d records for three pairs of updates split by exceptions",
                                         book[handle].releases - releases_before[handle]));
        end
      end
      note($sformatf("records reopened after exceptions, group %0d", group));
    end
  endtask

  // Run random traffic against stalled responders
  task automatic stalls_steps();
    bit [8:0] handle;
    bit [31:0] offered_before [6];
    bit [31:0] accepted_before [6];
    int undecided;
    bit [31:0] data;
    bit failed;
    bit aborted;
    int waits;
    load_traffic(61);
    wait_idle();
    sweep_records(16);
    reopen_records();
    queue_quarters();
    table_forwarding();
    short_segments = 0;
    hot_size = 8;
    hot_step = 12;
    exception_permille = 30;
    fill_permille = 100;
    skip_permille = 80;
    idle_permille = 300;
    set_ready(READY_DMA, READY_BURSTS, 70);
    set_ready(READY_CPL, READY_BURSTS, 30);
    set_ready(READY_RSP, READY_RANDOM, 50);
    start_recycling(2);
    note("stalled traffic started");
    start_traffic(1, 3000);
    wait_cycles(3000);

    // Clear the counters in mid-traffic. Afterwards each counter must hold
    // at least the exceptions accepted after the clear ended and at most
    // those whose records had not been offered on cpl_ when it began.
    apb_access(1, REG_CONTROL, 32'h1, data, failed, aborted, waits);
    if (failed)
      error("counter clear ended with pslverr");
    undecided = 0;
    for (int code = 1; code <= 5; code++) begin
      offered_before[code] = 32'(apb_offered_at_setup[code]);
      accepted_before[code] = reference.exceptions[code];
      undecided += int'(accepted_before[code] - offered_before[code]);
    end
    note($sformatf("counters cleared in mid-traffic, %0d exceptions may be counted on either side", undecided));

    // toggle cpl_ready every few cycles in the second half
    while (accepted[0] < generate_limit[0] - 1500 || accepted[1] < generate_limit[1] - 1500)
      wait_cycles(100);
    set_ready(READY_DMA, READY_RANDOM, 85);
    set_ready(READY_CPL, READY_RANDOM, 50);
    note("cpl_ready toggles");

    while (!(accepted[0] >= generate_limit[0] && accepted[1] >= generate_limit[1])) begin
      wait_cycles(2000);
      note($sformatf("accepted %0d + %0d, commands %0d, records %0d", accepted[0], accepted[1], commands_total,
                     records_total));
    end

    // back-to-back updates of two hot flows per port while records are read
    short_segments = 1;
    idle_permille = 0;
    hot_size = 2;
    hot_step = 150;
    hot_start = '{0, 0};
    hot_count = '{0, 0};
    set_ready(READY_DMA, READY_RANDOM, 90);
    note("hot flows with cpl_ready toggling");
    start_traffic(1, 600);
    finish_traffic();

    // updates queue behind their commands while dma_ready trickles
    hot_size = 4;
    set_ready(READY_DMA, READY_RANDOM, 15);
    set_ready(READY_CPL, READY_ALWAYS);
    note("dma_ready trickles");
    start_traffic(1, 600);
    finish_traffic();

    generate_on = 0;
    stop_recycling();
    wait_cycles(200);
    wait_idle(60000);
    set_ready(READY_DMA, READY_ALWAYS);
    set_ready(READY_CPL, READY_ALWAYS);
    set_ready(READY_RSP, READY_ALWAYS);
    wait_idle();
    /*verilator unroll_disable*/
    for (int code = 1; code <= 5; code++) begin
      reg_read(REG_EXC_COUNT1 + 12'(4 * (code - 1)), data);
      if (data < reference.exceptions[code] - accepted_before[code] ||
          data > reference.exceptions[code] - offered_before[code])
        error($sformatf("EXC_COUNT%0d reads %0d after a clear in mid-traffic, outside %0d..%0d", code, data,
                        reference.exceptions[code] - accepted_before[code],
                        reference.exceptions[code] - offered_before[code]));
      reference.exceptions[code] = data;
    end
    begin
      int updates;
      int releases;
      updates = 0;
      releases = 0;
      foreach (book[h]) begin
        updates += book[h].updates;
        releases += book[h].releases;
      end
      note($sformatf("%0d updates left in %0d release records", updates, releases));
    end

    // Coalescing while cpl_ready is low. The read-ahead of the completion
    // queue may close a few records, but once it is full every further
    // update must merge into the flow's one open record.
    handle = traffic[0][0];
    evict_flow(handle);
    load_flow(handle, random_base());
    book[handle].released.delete();
    set_ready(READY_CPL, READY_LOW);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++)
      send(0, plan_segment(handle, 40 * i, 40), 20);
    wait_sent(0);
    wait_cycles(100);
    set_ready(READY_CPL, READY_ALWAYS);
    wait_idle();
    begin
      int late;
      late = 0;
      foreach (book[handle].released[i]) begin
        if (book[handle].released[i] - plan[handle].base > 32'(40 * 20))
          late++;
      end
      note($sformatf("40 updates behind a stalled cpl_ left %0d records, %0d of them from the last 20",
                     book[handle].released.size(), late));
      if (late > 1)
        error("updates behind a stalled cpl_ were not merged into one record");
    end
    plan[handle].cursor = 1600;
  endtask

  // Hold the records of slice 1 behind the slice's own commands. Single-cycle
  // pulses of dma_ready let one command out at a time, so most records enter
  // the completion partition with one or two commands of their slice still
  // in the dma_ port. The exceptions sent alone at the end enter with none.
  task automatic hold_pending_steps();
    bit [8:0] flows [8];
    bit [8:0] handle;
    longint commands_before;
    longint records_before;
    int count;

    /*verilator unroll_disable*/
    for (int j = 0; j < 8; j++) begin
      flows[j] = handle_of(1, 2 * j);
      load_flow(flows[j], random_base());
    end
    wait_idle();

    // Send segments of one command and one release, with an overlap
    // exception in every seventh slot once each flow has data
    count = 900;
    commands_before = commands_of_slice[1];
    records_before = records_total;
    set_ready(READY_DMA, READY_PULSES, 16);
    note($sformatf("%0d segments of slice 1 with dma_ready pulsed after low runs of 1 to 16 cycles", count));
    for (int i = 0; i < count; i++) begin
      handle = flows[i % 8];
      if (i >= 8 && i % 7 == 6)
        send(0, plan_segment(handle, 0, 6), 2);
      else
        send(0, next_segment(handle, 6), 2);
    end
    while (dsc_items[0].size() > 0) begin
      wait_cycles(2000);
      note($sformatf("%0d commands of slice 1 and %0d records so far", commands_of_slice[1] - commands_before,
                     records_total - records_before));
    end
    wait_sent(0);
    set_ready(READY_DMA, READY_ALWAYS);
    wait_idle(5000);
    note($sformatf("%0d commands of slice 1 and %0d records with dma_ready pulsed",
                   commands_of_slice[1] - commands_before, records_total - records_before));

    // Send exceptions one at a time with dma_ idle. Each one must leave
    // before the next is sent.
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      send(0, plan_segment(handle_of(1, ABSENT_INDEX), 0, 10));
      wait_idle(2000);
    end
    note("exceptions of slice 1 sent alone");
  endtask

  // Reset the clk domain in mid-traffic
  task automatic core_reset_steps();
    bit [8:0] victim;
    bit [8:0] evicted;
    bit [31:0] data;
    bit failed;
    bit aborted;
    int waits;
    bit first_failed;
    load_traffic(4);
    wait_idle();
    short_segments = 0;
    exception_permille = 30;
    fill_permille = 80;
    skip_permille = 80;
    idle_permille = 100;
    set_ready(READY_DMA, READY_RANDOM, 90);
    victim = traffic[0][1];
    evicted = traffic[1][2];
    start_traffic(1, 100000);
    start_recycling(5);
    wait_cycles(1500);
    stop_recycling();
    reg_expect(REG_ID, ID_VALUE);
    wait_cycles(random_range(1, 50));
    note("core reset asserted in mid-traffic");
    #0.3ns;
    core_reset_start();

    // Accesses during the reset end at once with pslverr and do nothing.
    repeat (8) @(posedge pclk);
    apb_access(1, REG_ECC_INJECT, 32'h1D, data, failed, aborted, waits);
    if (!failed || waits > 2)
      error($sformatf("APB write during core reset: pslverr %b after %0d wait cycles", failed, waits));
    apb_access(1, REG_CONTROL, 32'h1, data, failed, aborted, waits);
    if (!failed || waits > 2)
      error($sformatf("APB write during core reset: pslverr %b after %0d wait cycles", failed, waits));
    apb_access(0, REG_ID, 0, data, failed, aborted, waits);
    if (!failed || waits > 2 || data != 0)
      error($sformatf("APB read during core reset: pslverr %b data %h after %0d wait cycles", failed, data, waits));

    // reset the bridge too, with psel held
    note("presetn during core reset with psel held");
    begin
      int after;
      bit pulse_done;
      pulse_done = 0;
      @(posedge pclk);
      #2.3ns;
      presetn = 0;
      fork
        begin
          repeat (10) @(posedge pclk);
          #3.3ns;
          presetn = 1;
          pulse_done = 1;
        end
      join_none
      repeat (2) @(posedge pclk);
      apb_access_held(1, REG_ECC_INJECT, 32'h1D, data, failed, after);
      wait (pulse_done);
      if (!failed || after < 0 || after > 3)
        error($sformatf("access held through presetn in core reset: pslverr %b, ended %0d cycles after the bridge reset",
                        failed, after));
    end
    repeat (3) @(posedge pclk);
    #1.1ns;

    // Release the reset and use every port at once
    core_reset_end();
    note("core reset released");
    send(0, plan_segment(victim, int'(plan[victim].cursor), 64));
    begin
      request_t request;
      request = '0;
      request.kind = REQUEST_EVICT;
      request.handle = evicted;
      request.words = 1;
      request.word[0] = evict_word(evicted);
      push_request(request);
    end
    apb_access(1, REG_ECC_INJECT, 32'h0A, data, first_failed, aborted, waits);
    note($sformatf("APB write in the first pclk cycle after core reset: pslverr %b", first_failed));
    if (!first_failed)
      register_written(REG_ECC_INJECT, 32'h0A);
    wait_idle();
    check_registers();
    reg_write(REG_ECC_INJECT, 0);

    // Run traffic again
    note("traffic after core reset");
    load_traffic(4);
    start_traffic(1, 1500);
    start_recycling(5);
    finish_traffic();
    stop_recycling();

    // Reset through the test-mode bypass with commands waiting on dma_ and
    // records on cpl_. Every output must fall within two clk edges.
    note("core reset in test mode");
    wait_idle();
    set_ready(READY_DMA, READY_LOW);
    set_ready(READY_CPL, READY_LOW);
    for (int slice = 0; slice < 2; slice++) begin
      send(0, plan_segment(traffic[0][slice], int'(plan[traffic[0][slice]].cursor), 100));
      send(1, plan_segment(handle_of(slice + 2, ABSENT_INDEX), 0, 10));
    end
    wait_sent(0);
    wait_sent(1);
    wait_cycles(60);
    if (!dma_valid || !cpl_valid)
      error("no command or record waiting before the test-mode reset");
    #0.3ns;
    test_mode = 1;
    core_reset_start();
    repeat (2) @(posedge clk);
    #0.1ns;
    check_reset_quiet();
    wait_cycles(20);
    check_reset_quiet();
    #0.3ns;
    core_reset_end();
    wait_cycles(20);
    test_mode = 0;
    set_ready(READY_DMA, READY_ALWAYS);
    set_ready(READY_CPL, READY_ALWAYS);
    wait_cycles(20);
    check_registers();
    load_traffic(1);
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      send(1, plan_segment(traffic[1][slice], 0, 100));
    wait_idle();

    // Reset the core at several points of an APB write. The write ends
    // either way, and the bridge stays quiet until the next access.
    note("core reset during an APB write");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 6; trial++) begin
      bit done;
      done = 0;
      fork
        begin
          bit [31:0] ignored;
          bit cut;
          int count;
          apb_access(1, REG_ECC_INJECT, 32'h0B, ignored, first_failed, cut, count);
          done = 1;
        end
      join_none
      wait (apb_psel && apb_penable);
      #(real'(trial) * 9.7 + 1.1);
      core_reset_start();
      wait (done);
      repeat (12) @(posedge pclk);
      core_reset_end();
      wait_cycles(40);
      repeat (8) @(posedge pclk);
      check_registers();
    end
  endtask

  // Reset the core through the test-mode bypass, as a tester does, and keep
  // test_mode high afterwards. Every partition must leave reset with rst_n
  // itself, so traffic through each slice works at once.
  task automatic test_mode_steps();
    bit [8:0] handle;
    longint start;
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      load_flow(handle_of(slice, 0), random_base());
    for (int slice = 0; slice < 4; slice++)
      send(slice % 2, segment_at(handle_of(slice, 0), 0, 100));
    wait_idle();
    check_registers();

    // reset with test_mode high
    note("core reset in test mode");
    #0.3ns;
    test_mode = 1;
    core_reset_start();
    repeat (2) @(posedge clk);
    #0.1ns;
    check_reset_quiet();
    wait_cycles(20);
    check_reset_quiet();

    // Queue descriptors of the flows that were resident and a load for
    // every slice, so that they are offered from the first edge after the
    // release.
    for (int slice = 0; slice < 4; slice++) begin
      send(slice % 2, segment_at(handle_of(slice, 0), 100, 100));
      push_request(load_request(handle_of(slice, 1), random_base(), 8'hFF));
    end
    #0.3ns;
    core_reset_end();

    // wait for the port readies
    start = cycle;
    while (dsc_ready != 2'b11 || !ctx_req_ready) begin
      @(posedge clk);
      if (cycle - start > 12) begin
        error($sformatf("port readies dsc %b ctx_req %b 12 cycles after a test-mode reset", dsc_ready,
                        ctx_req_ready));
        break;
      end
    end
    note($sformatf("port readies up %0d cycles after the test-mode reset", cycle - start));
    wait_idle(2000);

    // Stop when a slice did not answer, because every later step would
    // only wait for its own time limit.
    if (errors > 0)
      return;
    note("old flows refused as not resident, new flows loaded");

    // place and evict in every slice with test_mode still high
    for (int slice = 0; slice < 4; slice++) begin
      handle = handle_of(slice, 1);
      send(slice % 2, segment_at(handle, 300, 200));
      send(slice % 2, segment_at(handle, 0, 300));
      send(slice % 2, segment_at(handle, 500, 5000));
    end
    wait_idle(2000);
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      evict_flow(handle_of(slice, 1));
    check_registers();
    note("traffic in test mode checked");

    // leave test mode at idle and run again
    #0.3ns;
    test_mode = 0;
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      load_flow(handle_of(slice, 2), random_base());
    for (int slice = 0; slice < 4; slice++)
      send(slice % 2, segment_at(handle_of(slice, 2), 0, 4100));
    wait_idle();
    note("traffic after test mode checked");
  endtask

  // Reset the APB bridge in mid-traffic
  task automatic pulse_apb_reset(bit during_access, real length = 34.1);
    if (during_access)
      wait (apb_psel && apb_penable);
    #2.3ns;
    presetn = 0;
    #(length);
    presetn = 1;
  endtask

  task automatic apb_reset_steps();
    bit [31:0] data;
    bit [31:0] counts [6];
    bit failed;
    bit aborted;
    int waits;
    bit cleared;
    load_traffic(4);
    wait_idle();
    short_segments = 0;
    exception_permille = 60;
    fill_permille = 80;
    skip_permille = 80;
    idle_permille = 100;
    set_ready(READY_DMA, READY_RANDOM, 90);
    start_traffic(1, 100000);
    start_recycling(5);
    wait_cycles(500);

    // cut a write
    note("presetn during a write");
    fork
      pulse_apb_reset(1);
    join_none
    apb_access(1, REG_ECC_INJECT, 32'h0E, data, failed, aborted, waits);
    if (!aborted)
      error("the write was not cut by presetn");
    @(posedge presetn);
    apb_access(0, REG_ID, 0, data, failed, aborted, waits);
    if (failed || data != ID_VALUE)
      error($sformatf("read in the first pclk cycle after presetn: pslverr %b data %h", failed, data));
    reg_read(REG_ECC_INJECT, data);
    if (data != 0 && data != 32'h0E)
      error($sformatf("ECC_INJECT reads %h after a write cut by presetn", data));
    inject_register = data;
    check_counters_live();

    // cut a read
    note("presetn during a read");
    fork
      pulse_apb_reset(1);
    join_none
    apb_access(0, REG_EXC_COUNT1, 0, data, failed, aborted, waits);
    @(posedge presetn);
    apb_access(1, REG_ECC_INJECT, 32'h05, data, failed, aborted, waits);
    if (failed)
      error("write in the first pclk cycle after presetn ended with pslverr");
    else
      register_written(REG_ECC_INJECT, 32'h05);
    reg_expect(REG_ECC_INJECT, 32'h05);

    // cut a write with a long reset that outlasts the clk side's answer
    note("long presetn during a write");
    fork
      pulse_apb_reset(1, 157.3);
    join_none
    apb_access(1, REG_ECC_INJECT, 32'h16, data, failed, aborted, waits);
    @(posedge presetn);
    apb_access(0, REG_ID, 0, data, failed, aborted, waits);
    if (failed || data != ID_VALUE)
      error($sformatf("read in the first pclk cycle after presetn: pslverr %b data %h", failed, data));
    reg_read(REG_ECC_INJECT, data);
    if (data != 32'h05 && data != 32'h16)
      error($sformatf("ECC_INJECT reads %h after a write cut by presetn", data));
    inject_register = data;
    reg_write(REG_ECC_INJECT, 32'h05);

    // reset the idle bridge
    note("presetn with the bridge idle");
    repeat (3) @(posedge pclk);
    pulse_apb_reset(0);
    reg_expect(REG_ECC_INJECT, 32'h05);
    check_counters_live();

    // move presetn across accesses held through it
    note("presetn across accesses held through the reset");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 28; trial++) begin
      bit write;
      bit [31:0] value;
      int after;
      bit pulse_done;
      write = trial % 2 == 0;
      value = 32'(trial % 32);
      pulse_done = 0;
      fork
        begin
          @(posedge pclk);
          #(real'(trial / 2) * 10.0 + 2.3);
          presetn = 0;
          #(34.1 + real'(trial % 3) * 10.0);
          presetn = 1;
          pulse_done = 1;
        end
      join_none
      apb_access_held(write, write ? REG_ECC_INJECT : REG_ID, value, data, failed, after);
      wait (pulse_done);
      if (failed)
        error($sformatf("access held through presetn, trial %0d, ended with pslverr", trial));
      if (after > 12)
        error($sformatf("access held through presetn ended %0d pclk cycles after the bridge left reset", after));
      if (write) begin
        register_written(REG_ECC_INJECT, value);
        repeat (5) @(posedge pclk);
        reg_expect(REG_ECC_INJECT, value);
      end else if (data != ID_VALUE) begin
        error($sformatf("read held through presetn, trial %0d, returned %h", trial, data));
      end
    end

    // start an access in bridge reset
    note("access started while the bridge is in reset");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 2; trial++) begin
      int after;
      bit pulse_done;
      pulse_done = 0;
      @(posedge pclk);
      #2.3ns;
      presetn = 0;
      fork
        begin
          repeat (9 + 3 * trial) @(posedge pclk);
          #4.1ns;
          presetn = 1;
          pulse_done = 1;
        end
      join_none
      repeat (3) @(posedge pclk);
      apb_access_held(1, REG_ECC_INJECT, 32'h09 + 32'(trial), data, failed, after);
      wait (pulse_done);
      if (failed || after < 0 || after > 12)
        error($sformatf("access started in bridge reset: pslverr %b, ended %0d cycles after the reset", failed, after));
      register_written(REG_ECC_INJECT, 32'h09 + 32'(trial));
      reg_expect(REG_ECC_INJECT, 32'h09 + 32'(trial));
    end
    reg_write(REG_ECC_INJECT, 32'h05);

    generate_on = 0;
    stop_recycling();
    wait_sent(0);
    wait_sent(1);
    wait_idle();
    check_registers();

    // A counter clear cut by presetn clears all counters or none.
    note("presetn during a counter clear");
    for (int code = 1; code <= 5; code++)
      counts[code] = reference.exceptions[code];
    fork
      pulse_apb_reset(1);
    join_none
    apb_access(1, REG_CONTROL, 32'h1, data, failed, aborted, waits);
    @(posedge presetn);
    reg_read(REG_EXC_COUNT1 + 12'h4, data);
    cleared = data == 0 && counts[2] != 0;
    if (cleared)
      reference.clear_exceptions();
    note($sformatf("counter clear %s", cleared ? "performed" : "dropped"));
    check_registers();

    // carry on with traffic
    start_traffic(1, 1000);
    start_recycling(5);
    finish_traffic();
    stop_recycling();
  endtask

  // Wait for the port readies and then for the APB bridge after a core reset
  task automatic core_settle();
    longint start;
    start = cycle;
    while (dsc_ready != 2'b11 || !ctx_req_ready) begin
      @(posedge clk);
      if (cycle - start > 40) begin
        error("port readies not up 40 cycles after a core reset");
        break;
      end
    end
    repeat (8) @(posedge pclk);
  endtask

  // Reset the core across APB accesses. Each access must end as the clk
  // side left it, with pslverr and no effect or normally and performed.
  task automatic apb_core_reset_steps();
    int refused;
    int performed;
    int wrong;

    // Let rst_n fall 10 to 28 ns into the access phase of an ID read, after
    // the clk side has read the register, and rise 2 to 22 cycles later.
    note("core reset during ID reads");
    refused = 0;
    performed = 0;
    wrong = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 82; trial++) begin
      bit done;
      bit [31:0] data;
      bit failed;
      real fall_ns;
      int low_cycles;
      fall_ns = 10.0 + 0.45 * real'(trial % 41);
      low_cycles = 2 + (5 * trial + 3 * (trial / 41)) % 21;
      done = 0;
      fork
        begin
          bit aborted;
          int waits;
          apb_access(0, REG_ID, 0, data, failed, aborted, waits);
          done = 1;
        end
      join_none
      wait (apb_psel && apb_penable);
      #(fall_ns - 1.0);
      core_reset_start();
      #(real'(low_cycles) * period_ns);
      core_reset_end();
      wait (done);
      if (failed && data == 0) begin
        refused++;
      end else if (!failed && data == ID_VALUE) begin
        performed++;
      end else begin
        wrong++;
        note($sformatf("read %0d, rst_n low %0.2f ns into the access for %0d cycles: pslverr %b, data %h", trial,
                       fall_ns, low_cycles, failed, data));
      end
      core_settle();
    end
    note($sformatf("ID reads across a core reset: %0d with pslverr and 0, %0d with the ID, %0d with neither",
                   refused, performed, wrong));
    if (wrong > 0)
      error($sformatf("%0d of 82 ID reads across a core reset ended with neither pslverr and 0 nor the ID", wrong));

    // Pulse rst_n for 6 to 10 cycles between two rising pclk edges, and
    // write ECC_INJECT with a setup phase that ends at the first or second
    // rising pclk edge after rst_n rises.
    note("core reset between two pclk edges before an ECC_INJECT write");
    refused = 0;
    performed = 0;
    wrong = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 40; trial++) begin
      bit done;
      bit failed;
      bit read_failed;
      bit aborted;
      int waits;
      bit [31:0] value;
      bit [31:0] data;
      int low_cycles;
      bit second;
      real low_ns;
      real lead_ns;
      low_cycles = 6 + trial % 5;
      second = (trial / 5) % 2 == 1;
      value = 32'(1 + trial % 31);
      low_ns = real'(low_cycles) * period_ns;
      lead_ns = 0.5 + (9.0 - low_ns) * real'((3 * trial) % 8) / 7.0;
      done = 0;
      @(posedge pclk);
      #0.5ns;
      if (!second) begin
        fork
          begin
            bit [31:0] ignored;
            bit cut;
            int count;
            apb_access(1, REG_ECC_INJECT, value, ignored, failed, cut, count);
            done = 1;
          end
        join_none
      end
      @(posedge pclk);
      #0.2ns;
      if (second) begin
        fork
          begin
            bit [31:0] ignored;
            bit cut;
            int count;
            apb_access(1, REG_ECC_INJECT, value, ignored, failed, cut, count);
            done = 1;
          end
        join_none
      end
      #(lead_ns - 0.2);
      core_reset_start();
      #(low_ns);
      core_reset_end();
      wait (done);
      core_settle();
      apb_access(0, REG_ECC_INJECT, 0, data, read_failed, aborted, waits);
      if (read_failed)
        error("ECC_INJECT read after a core reset ended with pslverr");
      if (failed && data == 0) begin
        refused++;
      end else if (!failed && data == value) begin
        performed++;
      end else begin
        wrong++;
        note($sformatf("write %0d of %h, rst_n low %0d cycles, setup ends at pclk edge %0d after: pslverr %b, reads %h",
                       trial, value, low_cycles, second ? 2 : 1, failed, data));
      end
      inject_register = data;
    end
    note($sformatf("ECC_INJECT writes after a core reset: %0d with pslverr and no effect, %0d performed, %0d neither",
                   refused, performed, wrong));
    if (wrong > 0)
      error($sformatf("%0d of 40 ECC_INJECT writes after a core reset ended unlike what the register shows", wrong));
  endtask

  // Pulse rst_n for 1/8 to 7/8 of a cycle between two rising clk edges,
  // while segments of codes 1, 4 and 5 arrive on both ports at full rate
  // for every slice. The reset discards everything from before it, so the
  // counters and STATUS must read 0 and no output may follow.
  task automatic short_reset_steps();
    int left;
    note("core reset pulses shorter than one clk cycle");
    left = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 32; trial++) begin
      real low_ns;
      real lead_ns;
      string text;
      longint start;
      low_ns = period_ns * (0.125 + 0.75 * real'(trial) / 31.0);
      lead_ns = 0.01 + (period_ns - low_ns - 0.02) * real'((13 * trial) % 32) / 31.0;
      load_traffic(0);

      // queue exceptions and a context load
      for (int k = 0; k < 200; k++) begin
        for (int port = 0; port < 2; port++) begin
          int pick;
          pick = (k + port) % 3;
          send(port, code_segment(pick == 0 ? 1 : (pick == 1 ? 4 : 5), k % 4, port, k % 90), 1);
        end
      end
      wait_cycles(random_range(30, 150));
      push_request(load_request(handle_of(trial % 4, 40), random_base(), 8'hFF));
      wait_cycles(random_range(0, 12));

      // Pulse between two edges. The bench ignores the ports for the five
      // edges at which dma_ and cpl_ may still move, and its books are empty
      // from then on, so any later output fails.
      @(posedge clk);
      #(lead_ns);
      core_reset_start();
      #(low_ns);
      rst_n = 1;
      repeat (5) @(posedge clk);
      #0.1ns;
      core_reset_end();

      // wait for the readies, due 12 cycles after rst_n is first sampled high
      start = reset_since + 1;
      while (dsc_ready != 2'b11 || !ctx_req_ready) begin
        @(posedge clk);
        if (cycle - start > 12) begin
          error($sformatf("port readies dsc %b ctx_req %b 12 cycles after a short core reset", dsc_ready,
                          ctx_req_ready));
          break;
        end
      end
      repeat (8) @(posedge pclk);

      // read the counters and STATUS
      text = "";
      /*verilator unroll_disable*/
      for (int index = 0; index < 6; index++) begin
        bit [11:0] address;
        bit [31:0] data;
        bit failed;
        bit aborted;
        int waits;
        string name;
        address = index < 5 ? REG_EXC_COUNT1 + 12'(4 * index) : REG_STATUS;
        name = index < 5 ? $sformatf("EXC_COUNT%0d", index + 1) : "STATUS";
        apb_access(0, address, 0, data, failed, aborted, waits);
        if (failed)
          text = {text, $sformatf(" %s pslverr", name)};
        else if (data != 0)
          text = {text, $sformatf(" %s %h", name, data)};
      end
      if (text != "") begin
        left++;
        note($sformatf("reset %0d, low %0.3f ns from %0.3f ns after a clk edge:%s", trial, low_ns, lead_ns, text));
      end
    end
    note($sformatf("%0d of 32 short core resets left a counter or STATUS other than 0", left));
    if (left > 0)
      error($sformatf("%0d of 32 core reset pulses shorter than one cycle left exceptions from before them", left));

    // End with a full core reset, so that the last register check of the
    // run starts from the reset values.
    #0.3ns;
    core_reset_start();
    wait_cycles(30);
    #0.3ns;
    core_reset_end();
    core_settle();
  endtask

  // Evict against waiting outputs
  task automatic evict_waiting(bit dma_low, bit cpl_low, bit [8:0] handle);
    if (dma_low)
      set_ready(READY_DMA, READY_LOW);
    if (cpl_low)
      set_ready(READY_CPL, READY_LOW);
    send(0, plan_segment(handle, int'(plan[handle].cursor), 9000));
    send(0, plan_segment(handle, int'(plan[handle].cursor) + 9000, 100), 2);
    plan[handle].cursor += 9100;
    wait_sent(0);
    wait_cycles(60);
    evict_flow(handle, 0);
    wait_cycles(300);
    if (!busy[handle])
      error("evict answered while the flow's commands or records waited");
    set_ready(READY_DMA, READY_ALWAYS);
    set_ready(READY_CPL, READY_ALWAYS);
    wait_free(handle);
    load_flow(handle, random_base());
    send(0, plan_segment(handle, 0, 500));
    send(0, plan_segment(handle, 500, 500), 2);
    plan[handle].cursor = 1000;
    wait_idle();
  endtask

  // A positive lead sends the request that many cycles before the first
  // segment, a negative one after it.
  task automatic race_request(bit [8:0] handle, request_t request, bit [127:0] segments [$], int lead, int spacing);
    int position;
    hold_flow(handle);
    request.not_before = 64'(cycle + 2 + (lead < 0 ? -lead : 0));
    push_request(request);
    wait_cycles(lead > 0 ? lead : 0);
    foreach (segments[i])
      send(0, segments[i], spacing);
    wait_sent(0);
    settle_held(handle);
    resolve_flow(handle, segments, request, position);
    if (request.kind == REQUEST_LOAD)
      note($sformatf("load after %0d of %0d segments", position, segments.size()));
    else
      note($sformatf("evict after %0d of %0d segments", position, segments.size()));
  endtask

  task automatic evict_steps();
    bit [8:0] handle;
    bit [8:0] other;
    bit [127:0] segments [$];
    request_t request;
    int lead [6];
    int near [8];
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      load_flow(handle_of(slice, 4), random_base());
      load_flow(handle_of(slice, 6), random_base());
    end
    wait_idle();

    // evict with outputs waiting, then reload
    note("evict with dma_ready low");
    fork evict_waiting(1, 0, handle_of(1, 4)); join
    note("evict with cpl_ready low");
    fork evict_waiting(0, 1, handle_of(2, 4)); join
    note("evict with both low and another flow's record ahead");
    other = handle_of(3, 6);
    send(0, plan_segment(other, 0, 300));
    plan[other].cursor = 300;
    set_ready(READY_CPL, READY_LOW);
    wait_sent(0);
    fork evict_waiting(1, 1, handle_of(3, 4)); join

    // queue other records behind a waiting evict marker
    note("evict with another flow's records queued behind it");
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      handle = handle_of(slice, 8);
      other = handle_of(slice, 10);
      load_flow(handle, random_base());
      load_flow(other, random_base());
      set_ready(READY_CPL, READY_LOW);
      send(0, next_segment(handle, 100));
      wait_sent(0);
      wait_cycles(30);
      evict_flow(handle, 0);
      wait_cycles(60);
      send(0, next_segment(other, 100));
      send(0, plan_segment(other, 0, 10), 2);
      send(0, next_segment(other, 100), 2);
      wait_sent(0);
      wait_cycles(100);
      set_ready(READY_CPL, READY_ALWAYS);
      wait_free(handle);
      wait_idle();
    end

    // Evict one flow of each slice while exceptions stream through every
    // queue. A marker waits only for the records ahead of it, and cpl_ serves
    // the queues in turn, so each response must come while the stream runs.
    note("evicts with records streaming behind them");
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      handle = handle_of(slice, 12);
      load_flow(handle, random_base());
      send(0, next_segment(handle, 100));
    end
    wait_idle();
    for (int i = 0; i < 2000; i++) begin
      for (int port = 0; port < 2; port++)
        send(port, plan_segment(handle_of(2 * (i % 2) + port, ABSENT_INDEX), 0, 10));
    end
    wait_cycles(300);
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      longint start;
      handle = handle_of(slice, 12);
      start = cycle;
      evict_flow(handle, 0);
      while (busy[handle] && dsc_items[0].size() + dsc_items[1].size() > 0)
        @(posedge clk);
      if (busy[handle])
        flow_error(handle, "evict waited for the records queued behind it");
      else
        note($sformatf("evict of flow %0d.12 answered after %0d cycles", slice, cycle - start));
    end
    wait_idle();

    // race loads against the flow's segments
    lead = '{-12, -6, -2, 0, 4, 10};
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      handle = handle_of(round % 4, 4);
      note($sformatf("load of flow %0d.%0d against its own segments, round %0d", handle[8:7], handle[6:0], round));
      send(0, segment_at(handle, 0, 600));
      wait_idle();
      request = load_request(handle, flow_base[handle], 8'hFF);
      request.gap = 8'(round % 3 + 1);
      segments.delete();
      segments.push_back(segment_at(handle, 20000, 100));
      segments.push_back(segment_at(handle, 0, 50));
      segments.push_back(segment_at(handle, 50, 50));
      segments.push_back(segment_at(handle, 20100, 100));
      segments.push_back(segment_at(handle, 600, 100));
      segments.push_back(segment_at(handle, 30000, 10));
      segments.push_back(segment_at(handle, 100, 4000));
      segments.push_back(segment_at(handle, 20200, 9000));
      fork race_request(handle, request, segments, lead[round], 2); join
      plan[handle].active = 1;

      // empty the window for the next round
      evict_flow(handle);
      load_flow(handle, random_base());
      wait_idle();
    end

    // race evicts against the flow's segments
    near = '{-6, -4, -3, -2, -1, 0, 1, 3};
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      handle = handle_of(round % 4, 6);
      note($sformatf("evict of flow %0d.%0d against its own segment, round %0d", handle[8:7], handle[6:0], round));
      send(0, segment_at(handle, 0, 300));
      wait_idle();
      request = '0;
      request.kind = REQUEST_EVICT;
      request.handle = handle;
      request.words = 1;
      request.word[0] = evict_word(handle);
      segments.delete();
      segments.push_back(segment_at(handle, 300, 200));
      segments.push_back(segment_at(handle, 500, 200));
      fork race_request(handle, request, segments, near[round], 1); join
      load_flow(handle, random_base());
      wait_idle();
    end

    // load beside another flow's segments
    note("load with another flow's segments in the same slice");
    handle = handle_of(0, 4);
    other = handle_of(0, 7);
    load_flow(other, random_base());
    request = load_request(handle, random_base(), 8'hFF);
    request.gap = 2;
    push_request(request);
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++)
      send(1, segment_at(other, 100 * i, 100), 2);
    wait_free(handle);
    wait_idle();
    send(0, segment_at(handle, 0, 100));
    wait_idle();
  endtask

  // Arm an injected error
  task automatic arm(int group, int slice, bit double_error);
    bit [31:0] value;
    value = 32'(group) | (32'(slice) << 2) | (32'(double_error) << 4);
    reg_write(REG_ECC_INJECT, value | 32'h100);
    reg_expect(REG_ECC_INJECT, value);
  endtask

  task automatic status_round(string text);
    wait_idle();
    check_status();
    reg_write(REG_STATUS, 32'h1);
    check_status();
    reg_write(REG_STATUS, 32'h2);
    check_status();
    note(text);
  endtask

  // Single and double errors in the page table
  task automatic ecc_page_errors(int slice);
    bit [8:0] handle;
    // inject a page table single error
    arm(GROUP_PAGE, slice, 0);
    handle = handle_of(slice, 2);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(handle, 100, 4000), 2);
    status_round("page table single error");

    // Inject a page table double error. The segment on a bad page is
    // cancelled, and the one behind it takes its own read.
    arm(GROUP_PAGE, slice, 1);
    handle = handle_of(slice, 4);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(handle, 9000, 100), 2);
    wait_cycles(40);
    send(0, segment_at(handle, 0, 50));
    wait_cycles(40);
    send(0, segment_at(handle, 9100, 50));
    wait_idle();
    evict_flow(handle);
    status_round("page table double error");

    // Cancel a forwarding entry. Z is placed on a good page, A touches bad
    // page 1 and is cancelled, and B must merge with the result of Z.
    arm(GROUP_PAGE, slice, 1);
    handle = handle_of(slice, 6);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 10000, 100));
    send(0, segment_at(handle, 8000, 2000));
    send(0, segment_at(handle, 9900, 100));
    wait_cycles(40);
    send(0, segment_at(handle, 10050, 11));
    wait_cycles(40);
    send(0, segment_at(handle, 10100, 100));
    wait_cycles(40);
    send(0, segment_at(handle, 9899, 1));
    wait_idle();
    evict_flow(handle);
    status_round("cancelled forwarding entry");

    // Cancel a forwarding entry that is two merges old. Another flow's
    // segment sits between A and C, and C must take its own read.
    arm(GROUP_PAGE, slice, 1);
    handle = handle_of(slice, 22);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 10000, 100));
    send(0, segment_at(handle, 8000, 2000));
    send(0, segment_at(handle_of(slice, 0), 100 + 100 * slice, 100));
    send(0, segment_at(handle, 9900, 100));
    wait_cycles(40);
    send(0, segment_at(handle, 10050, 11));
    wait_idle();
    evict_flow(handle);
    status_round("cancelled forwarding entry, two merges old");
  endtask

  // Single and double errors in the interval list
  task automatic ecc_interval_errors(int slice);
    bit [8:0] handle;
    bit [8:0] other;
    // inject an interval single error
    handle = handle_of(slice, 8);
    load_flow(handle, random_base());
    arm(GROUP_INTERVAL, slice, 0);
    send(0, segment_at(handle, 0, 100));
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 100, 100));
    send(0, segment_at(handle, 200, 100), 2, 1);
    status_round("interval list single error");

    // overwrite an interval double error
    handle = handle_of(slice, 10);
    load_flow(handle, random_base());
    arm(GROUP_INTERVAL, slice, 1);
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(handle, 100, 100), 2, 1);
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 200, 100));
    wait_idle();

    // read an interval double error
    arm(GROUP_INTERVAL, slice, 1);
    send(0, segment_at(handle, 300, 100));
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 400, 100));
    send(0, segment_at(handle, 500, 100), 2, 1);
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 400, 100));
    wait_idle();
    evict_flow(handle);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    status_round("interval list double error");

    // Read an interval double error four cycles ahead of the flow's next
    // segment, which takes the older forwarding entry and its error bit.
    handle = handle_of(slice, 24);
    other = handle_of(slice, 26);
    load_flow(handle, random_base());
    load_flow(other, random_base());
    arm(GROUP_INTERVAL, slice, 1);
    send(0, segment_at(handle, 0, 100));
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 100, 100));
    send(0, segment_at(other, 0, 100), 2);
    send(0, segment_at(handle, 200, 100), 2);
    wait_idle();
    evict_flow(handle);
    status_round("interval double error, next segment four cycles behind");

    // overwrite a double error from the older entry
    handle = handle_of(slice, 28);
    load_flow(handle, random_base());
    arm(GROUP_INTERVAL, slice, 1);
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(other, 100, 100), 2);
    send(0, segment_at(handle, 100, 100), 2, 1);
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 200, 100));
    wait_idle();
    evict_flow(handle);
    evict_flow(other);
    status_round("interval double error overwritten from the older entry");
  endtask

  // Single and double errors in the context word
  task automatic ecc_context_errors(int slice);
    bit [8:0] handle;
    // inject a context single error
    arm(GROUP_CONTEXT, slice, 0);
    handle = handle_of(slice, 12);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(handle, 100, 100), 2);
    wait_idle();
    evict_flow(handle);
    status_round("context word single error");

    // inject a context double error
    arm(GROUP_CONTEXT, slice, 1);
    handle = handle_of(slice, 14);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    send(0, segment_at(handle, 100, 100), 2);
    wait_sent(0);
    wait_cycles(40);
    send(0, segment_at(handle, 200, 100));
    wait_idle();
    evict_flow(handle);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    status_round("context word double error");
  endtask

  // Single and double errors in the completion queue
  task automatic ecc_queue_errors(int slice);
    bit [8:0] handle;
    // inject a queue single error
    handle = handle_of(slice, 16);
    load_flow(handle, random_base());
    arm(GROUP_QUEUE, slice, 0);
    send(0, segment_at(handle, 0, 100));
    wait_idle();
    reference.fixed_must = 1;
    reference.fixed_may = 1;
    arm(GROUP_QUEUE, slice, 0);
    send(0, segment_at(handle, 100, 100));
    send(0, segment_at(handle, 200, 100), 2);
    wait_idle();
    reference.fixed_may = 1;
    status_round("completion queue single error");

    // lose a record to a queue double error
    handle = handle_of(slice, 18);
    load_flow(handle, random_base());
    lost_seen[slice] = 0;
    lost_flow[slice] = handle;
    arm(GROUP_QUEUE, slice, 1);
    send(0, segment_at(handle, 0, 100));
    wait_idle();
    if (lost_seen[slice] != 1)
      error($sformatf("%0d lost records after a double error in a completion queue word", lost_seen[slice]));
    reference.failed_must = 1;
    reference.failed_may = 1;
    arm(GROUP_QUEUE, slice, 1);
    send(0, segment_at(handle, 100, 100));
    send(0, segment_at(handle, 200, 100), 2);
    wait_idle();
    note($sformatf("queue double error with a second update behind: %0d lost records", lost_seen[slice] - 1));
    if (lost_seen[slice] > 2)
      error("more than one record lost from one injected error");
    lost_flow[slice] = -1;
    evict_flow(handle);
    status_round("completion queue double error");

    // lose an exception's first word
    handle = handle_of(slice, 30);
    load_flow(handle, random_base());
    lost_seen[slice] = 0;
    lost_flow[slice] = handle;
    arm(GROUP_QUEUE, slice, 1);
    send(0, segment_at(handle, 0, 0));
    /*verilator unroll_disable*/
    for (int k = 1; k < 4; k++)
      send(1, segment_at(handle_of((slice + k) % 4, ABSENT_INDEX), 0, 10));
    send(0, segment_at(handle, 0, 100), 2);
    wait_idle();
    if (lost_seen[slice] != 1)
      error($sformatf("%0d lost records after a double error in an exception's first word", lost_seen[slice]));
    reference.failed_must = 1;
    reference.failed_may = 1;
    lost_flow[slice] = -1;
    evict_flow(handle);
    status_round("completion queue double error in an exception's first word");
  endtask

  // An armed error keeps its group and kind when the fields change.
  task automatic ecc_armed_fields(int slice);
    bit [8:0] handle;
    int next;
    next = (slice + 1) % 4;
    arm(GROUP_PAGE, slice, 1);
    reg_write(REG_ECC_INJECT, 32'(GROUP_CONTEXT) | (32'(next) << 2));
    handle = handle_of(next, 20);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    handle = handle_of(slice, 20);
    load_flow(handle, random_base());
    send(0, segment_at(handle, 9000, 100));
    send(0, segment_at(handle, 0, 100), 2);
    wait_idle();
    evict_flow(handle);
    status_round("fields changed after arming");
  endtask

  task automatic ecc_steps();
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      load_flow(handle_of(slice, 0), random_base());
    wait_idle();
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++)
      send(0, segment_at(handle_of(slice, 0), 0, 100), 2);
    wait_idle();
    check_registers();

    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      note($sformatf("errors injected in slice %0d", slice));
      fork ecc_page_errors(slice); join
      fork ecc_interval_errors(slice); join
      fork ecc_context_errors(slice); join
      fork ecc_queue_errors(slice); join
      fork ecc_armed_fields(slice); join
    end

    // Clear STATUS bit 0 against corrected words. No port shows the cycle of
    // the write, so only the bit after the stream is checked.
    note("STATUS clears against corrected words in every slot");
    for (int slice = 0; slice < 2; slice++) begin
      arm(GROUP_CONTEXT, slice, 0);
      load_flow(handle_of(slice, 32), random_base());
    end
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 4; trial++) begin
      for (int i = 0; i < 150; i++) begin
        for (int port = 0; port < 2; port++)
          send(port, next_segment(handle_of(port, 32), 1), 2);
      end
      wait_cycles(60 + 20 * trial);
      reg_write(REG_STATUS, 32'h1);
      wait_sent(0);
      wait_sent(1);
      wait_idle();
      check_status();
    end
    clear_status();
    check_status();
    reg_write(REG_ECC_INJECT, 0);
    sram_errors();
  endtask

  // SRAM backdoor tests. The bench inverts bits of stored words through the
  // SRAM models, so that every bit of every word can carry an error.
  localparam int FLOW_PAGE_BITS = 80;
  localparam int FLOW_LIST_BITS = 82;
  localparam int FLOW_CONTEXT_DOUBLE = 84;
  localparam int FLOW_LIST_DOUBLE = 86;
  localparam int FLOW_PAGE_DOUBLE = 88;
  localparam int FLOW_IN_ERROR = 90;
  localparam int FLOW_REPORTS = 92;

  // Bit pairs of double errors: two data bits, data and check, data and
  // parity, two check bits, check and parity
  localparam int DOUBLE_PAIRS = 5;
  localparam int PAIR_LOW [DOUBLE_PAIRS] = '{3, 20, 36, 58, 61};
  localparam int PAIR_HIGH [DOUBLE_PAIRS] = '{47, 60, 63, 62, 63};

  function automatic string sram_name(int group, int slice, int index);
    case (group)
      GROUP_PAGE: return $sformatf("u_slice%0d.g_page[%0d].u_sram.u_ram", slice, index);
      GROUP_INTERVAL: return $sformatf("u_slice%0d.g_interval[%0d].u_sram.u_ram", slice, index);
      GROUP_CONTEXT: return $sformatf("u_slice%0d.u_context.u_ram", slice);
      default: return $sformatf("u_cmpl.g_slice[%0d].u_queue.u_sram.u_ram", slice);
    endcase
  endfunction

  function automatic bit [63:0] pair_bits(int pair);
    return (64'd1 << PAIR_LOW[pair % DOUBLE_PAIRS]) | (64'd1 << PAIR_HIGH[pair % DOUBLE_PAIRS]);
  endfunction

  // Invert bits of one SRAM word. Index selects the page bank or the
  // interval word. The model serves one request at a time, so requests are
  // 1 ps apart.
  task automatic post_flip(int group, int slice, int index, int address, bit [63:0] flips);
    int unsigned hits;
    hits = ddp_sram_backdoor::hits;
    ddp_sram_backdoor::target = sram_name(group, slice, index);
    ddp_sram_backdoor::address = address;
    ddp_sram_backdoor::flips = flips;
    ddp_sram_backdoor::requests++;
    #1ps;
    if (ddp_sram_backdoor::hits != hits + 1)
      error($sformatf("SRAM backdoor found %0d SRAMs named %s", ddp_sram_backdoor::hits - hits,
                      ddp_sram_backdoor::target));
  endtask

  // Invert bits between two clock edges, away from every SRAM access
  task automatic flip_word(int group, int slice, int index, int address, bit [63:0] flips);
    @(negedge clk);
    post_flip(group, slice, index, address, flips);
  endtask

  // Page bank p mod 4 holds page p of flow f at address 2f + p / 4
  task automatic flip_page(bit [8:0] handle, int page, bit [63:0] flips);
    flip_word(GROUP_PAGE, handle[8:7], page % 4, 2 * int'(handle[6:0]) + page / 4, flips);
  endtask

  task automatic flip_context(bit [8:0] handle, bit [63:0] flips);
    flip_word(GROUP_CONTEXT, handle[8:7], 0, int'(handle[6:0]), flips);
  endtask

  task automatic flip_list(bit [8:0] handle, int word, bit [63:0] flips);
    flip_word(GROUP_INTERVAL, handle[8:7], word, int'(handle[6:0]), flips);
  endtask

  // Wait until the segments sent on a port have read their words
  task automatic wait_read(int port);
    wait_sent(port);
    wait_cycles(10);
  endtask

  // Sweep one inverted bit over every position of the eight page words and
  // of the context word of one flow. Each in-order segment of 64 bytes reads
  // one page word and the context word, with one bit inverted in each, and
  // the bits move on between segments. The context bit runs through the
  // mask bit of every page while that page is read.
  task automatic page_context_bits(int slice);
    bit [8:0] handle;
    bit [63:0] page_flip;
    bit [63:0] context_flip;
    bit [63:0] next_flip;
    handle = handle_of(slice, FLOW_PAGE_BITS);
    load_flow(handle, random_base());
    reference.mark_word(handle, GROUP_CONTEXT, 0, WORD_SINGLE);
    page_flip = 0;
    context_flip = 0;
    /*verilator unroll_disable*/
    for (int page = 0; page < PAGES; page++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++) begin
        @(negedge clk);
        if (k == 0 && page > 0) begin
          post_flip(GROUP_PAGE, slice, (page - 1) % 4, 2 * FLOW_PAGE_BITS + (page - 1) / 4, page_flip);
          reference.mark_word(handle, GROUP_PAGE, page - 1, WORD_CLEAN);
          page_flip = 0;
        end
        next_flip = 64'd1 << k;
        post_flip(GROUP_PAGE, slice, page % 4, 2 * FLOW_PAGE_BITS + page / 4, page_flip ^ next_flip);
        page_flip = next_flip;
        next_flip = 64'd1 << ((8 * page + k) % 64);
        post_flip(GROUP_CONTEXT, slice, 0, FLOW_PAGE_BITS, context_flip ^ next_flip);
        context_flip = next_flip;
        reference.mark_word(handle, GROUP_PAGE, page, WORD_SINGLE);
        send(0, segment_at(handle, PAGE_BYTES * page + 64 * k, 64));
        wait_read(0);
      end
    end
    flip_page(handle, PAGES - 1, page_flip);
    flip_context(handle, context_flip);
    reference.mark_word(handle, GROUP_PAGE, PAGES - 1, WORD_CLEAN);
    reference.mark_word(handle, GROUP_CONTEXT, 0, WORD_CLEAN);
    wait_idle();
    evict_flow(handle);
    note($sformatf("slice %0d: single errors at every bit of the page and context words", slice));
  endtask

  // Sweep one inverted bit over every position of the interval words of a
  // flow whose list holds rcv_nxt and a valid interval in every slot. The
  // list is full, so probes of one byte end in code 3 inside an interval or
  // below rcv_nxt and in code 4 in a gap, and change nothing. The probes of
  // a field sit on both sides of its bounds, so that its value read without
  // correction gives another code or a merge. An inverted check or parity
  // bit is probed at every bound.
  task automatic interval_bits(int slice);
    bit [8:0] handle;
    int list_bits;
    int next;
    int first [MAX_HOLES];
    int last [MAX_HOLES];
    int at;
    int field;
    int slot;
    int probes [$];
    int last_word;
    flow_t filled;
    handle = handle_of(slice, FLOW_LIST_BITS);
    list_bits = 16 + 31 * reference.holes;
    load_flow(handle, random_base());

    // fill rcv_nxt and every slot
    next = random_range(3, 2000);
    send(0, segment_at(handle, 0, next));
    at = next;
    for (int i = 0; i < reference.holes; i++) begin
      first[i] = at + random_range(4, 3000);
      last[i] = first[i] + random_range(0, 1500);
      send(0, segment_at(handle, first[i], last[i] - first[i] + 1));
      at = last[i];
    end
    wait_idle();
    filled = reference.flow[handle];
    last_word = (list_bits - 1) / 57;
    reference.mark_word(handle, GROUP_INTERVAL, 0, WORD_SINGLE);

    /*verilator unroll_disable*/
    for (int word = 0; word <= last_word; word++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++) begin
        field = 57 * word + k;
        probes.delete();
        if (k >= 57 || field >= list_bits) begin
          probes = '{next - 1, next + 1};
          for (int i = 0; i < reference.holes; i++)
            probes = {probes, first[i], first[i] - 2, last[i], last[i] + 2};
        end else if (field < 16) begin
          probes = '{next - 1, next + 1};
        end else begin
          slot = (field - 16) / 31;
          if ((field - 16) % 31 == 0)
            probes = '{first[slot]};
          else if ((field - 16) % 31 <= 15)
            probes = '{first[slot], first[slot] - 2};
          else
            probes = '{last[slot], last[slot] + 2};
        end
        @(negedge clk);
        if (k == 0 && word > 0)
          post_flip(GROUP_INTERVAL, slice, word - 1, FLOW_LIST_BITS, 64'd1 << 63);
        post_flip(GROUP_INTERVAL, slice, word, FLOW_LIST_BITS, k == 0 ? 64'd1 : 64'd3 << (k - 1));
        foreach (probes[i])
          send(0, segment_at(handle, probes[i], 1), 2);
        wait_read(0);
      end
    end
    flip_list(handle, last_word, 64'd1 << 63);
    reference.mark_word(handle, GROUP_INTERVAL, 0, WORD_CLEAN);
    wait_idle();
    if (reference.flow[handle].rcv_nxt != filled.rcv_nxt || reference.flow[handle].slot_valid != filled.slot_valid ||
        reference.flow[handle].slot_first != filled.slot_first || reference.flow[handle].slot_last != filled.slot_last)
      error($sformatf("slice %0d: a probe of the full interval list changed it", slice));
    evict_flow(handle);
    note($sformatf("slice %0d: single errors at every bit of the interval words", slice));
  endtask

  // Double errors in the context word, an interval word and a page word.
  // After the bench repairs a context or interval word, the flow's error bit
  // must still give code 5 and evict status 2.
  task automatic double_errors(int slice);
    bit [8:0] handle;
    int word;
    int page;

    // context word
    handle = handle_of(slice, FLOW_CONTEXT_DOUBLE);
    load_flow(handle, random_base());
    flip_context(handle, pair_bits(slice));
    reference.mark_word(handle, GROUP_CONTEXT, 0, WORD_DOUBLE);
    send(0, segment_at(handle, 0, 100));
    wait_read(0);
    flip_context(handle, pair_bits(slice));
    reference.mark_word(handle, GROUP_CONTEXT, 0, WORD_CLEAN);
    send(0, segment_at(handle, 0, 100));
    wait_idle();
    evict_flow(handle);

    // interval word
    handle = handle_of(slice, FLOW_LIST_DOUBLE);
    word = slice % 3;
    load_flow(handle, random_base());
    send(0, segment_at(handle, 0, 100));
    wait_idle();
    flip_list(handle, word, pair_bits(slice + 1));
    reference.mark_word(handle, GROUP_INTERVAL, 0, WORD_DOUBLE);
    send(0, segment_at(handle, 100, 100));
    wait_read(0);
    flip_list(handle, word, pair_bits(slice + 1));
    reference.mark_word(handle, GROUP_INTERVAL, 0, WORD_CLEAN);
    send(0, segment_at(handle, 100, 100));
    wait_idle();
    evict_flow(handle);

    // A page word fails only the segments that touch its page
    handle = handle_of(slice, FLOW_PAGE_DOUBLE);
    page = (3 * slice + 1) % PAGES;
    load_flow(handle, random_base());
    flip_page(handle, page, pair_bits(slice + 2));
    reference.mark_word(handle, GROUP_PAGE, page, WORD_DOUBLE);
    send(0, segment_at(handle, PAGE_BYTES * page + 10, 50));
    send(0, segment_at(handle, PAGE_BYTES * ((page + 1) % PAGES) + 10, 50), 2);
    wait_read(0);
    flip_page(handle, page, pair_bits(slice + 2));
    reference.mark_word(handle, GROUP_PAGE, page, WORD_CLEAN);
    send(0, segment_at(handle, PAGE_BYTES * page + 10, 50));
    wait_idle();
    evict_flow(handle);
    status_round($sformatf("slice %0d: double errors in the context, interval and page words", slice));
  endtask

  // Queue exception records of slice s while cpl_ is held, and invert bits
  // of the words that still wait in its SRAM. At least six words have left
  // the SRAM for the prefetch buffer and the cpl_ port, so only records four
  // and later are touched. The first word of an exception carries every
  // data bit of the queue word. Codes 1, 2, 3 and 5 come from a flow that
  // is not resident, a segment of length 0, a segment below rcv_nxt and a
  // flow in error.
  task automatic queue_batch(int slice, bit [63:0] first_flips [8], bit [63:0] second_flips [8], bit lose);
    bit [8:0] handle;
    bit [8:0] error_flow;
    int start;
    int code;
    segment_t s;
    error_flow = handle_of(slice, FLOW_IN_ERROR);
    wait_idle();
    start = int'(queue_words[slice] % 256);
    set_ready(READY_CPL, READY_LOW);
    /*verilator unroll_disable*/
    for (int j = 0; j < 12; j++) begin
      code = lose ? 1 : (j % 4 == 0 ? 1 : (j % 4 == 1 ? 5 : (j % 4 == 2 ? 3 : 2)));
      s.seq = random_word();
      s.pb = random_word();
      s.length = 14'(random_word());
      s.handle = handle_of(slice, ABSENT_INDEX);
      case (code)
        2: begin
          s.handle = handle_of(slice, 0);
          s.length = 0;
        end
        3: begin
          s.handle = handle_of(slice, 0);
          s.seq = flow_base[s.handle];
          s.length = 14'(random_range(1, MAX_LENGTH));
        end
        5: s.handle = error_flow;
        default: ;
      endcase
      send(0, descriptor(s), 2);
    end
    wait_sent(0);
    wait_cycles(40);
    for (int m = 0; m < 8; m++) begin
      if (first_flips[m] != 0)
        flip_word(GROUP_QUEUE, slice, 0, (start + 2 * (m + 4)) % 256, first_flips[m]);
      if (second_flips[m] != 0)
        flip_word(GROUP_QUEUE, slice, 0, (start + 2 * (m + 4) + 1) % 256, second_flips[m]);
    end
    set_ready(READY_CPL, READY_ALWAYS);
    wait_idle();
  endtask

  // Single errors at every bit of the queue words, then double errors in a
  // first and a second exception word, each of which leaves one lost word
  task automatic queue_bits(int slice);
    bit [8:0] error_flow;
    bit [63:0] first_flips [8];
    bit [63:0] second_flips [8];

    // make a flow in error for code 5
    error_flow = handle_of(slice, FLOW_IN_ERROR);
    load_flow(error_flow, random_base());
    flip_context(error_flow, pair_bits(slice));
    reference.mark_word(error_flow, GROUP_CONTEXT, 0, WORD_DOUBLE);

    /*verilator unroll_disable*/
    for (int batch = 0; batch < 8; batch++) begin
      for (int m = 0; m < 8; m++) begin
        first_flips[m] = 64'd1 << (8 * batch + m);
        second_flips[m] = m == batch ? 64'd1 << (8 * batch + 7 - m) : 64'd0;
      end
      reference.fixed_must = 1;
      reference.fixed_may = 1;
      queue_batch(slice, first_flips, second_flips, 0);
    end

    lost_seen[slice] = 0;
    lost_flow[slice] = handle_of(slice, ABSENT_INDEX);
    first_flips = '{default: 64'd0};
    second_flips = '{default: 64'd0};
    first_flips[1] = pair_bits(slice + 3);
    second_flips[3] = pair_bits(slice + 4);
    reference.failed_must = 1;
    reference.failed_may = 1;
    queue_batch(slice, first_flips, second_flips, 1);
    if (lost_seen[slice] != 2)
      error($sformatf("slice %0d: %0d lost words after double errors in two queued words", slice, lost_seen[slice]));
    lost_flow[slice] = -1;

    flip_context(error_flow, pair_bits(slice));
    reference.mark_word(error_flow, GROUP_CONTEXT, 0, WORD_CLEAN);
    evict_flow(error_flow);
    status_round($sformatf("slice %0d: single errors at every bit of the queue words, and lost words", slice));
  endtask

  // Check STATUS bit 0 against one corrected word at a time, so that each
  // SRAM's report is seen alone. A corrected word of a flow that is not
  // resident, and a page word of a segment that is not placed, must not
  // report.
  task automatic report_alone(int slice, int group, int index, bit [127:0] segment, bit expected);
    bit [8:0] handle;
    bit [31:0] data;
    bit [63:0] flip;
    handle = fields(segment).handle;
    flip = 64'd1 << random_below(64);
    clear_status();
    case (group)
      GROUP_PAGE: flip_page(handle, index, flip);
      GROUP_INTERVAL: flip_list(handle, index, flip);
      default: flip_context(handle, flip);
    endcase
    reference.mark_word(handle, group, index, WORD_SINGLE);
    send(0, segment);
    wait_idle();
    reg_read(REG_STATUS, data);
    if (data[0] != expected)
      error($sformatf("slice %0d: STATUS bit 0 is %0d after a corrected word of %s", slice, data[0],
                      sram_name(group, slice, index)));

    // a merge has written the interval words afresh
    if (group == GROUP_INTERVAL && reference.flow[handle].interval_word == WORD_CLEAN)
      return;
    case (group)
      GROUP_PAGE: flip_page(handle, index, flip);
      GROUP_INTERVAL: flip_list(handle, index, flip);
      default: flip_context(handle, flip);
    endcase
    reference.mark_word(handle, group, index, WORD_CLEAN);
  endtask

  task automatic report_each(int slice);
    bit [8:0] handle;
    handle = handle_of(slice, FLOW_REPORTS);
    load_flow(handle, random_base());

    // in-order segments, one page and one interval word each
    /*verilator unroll_disable*/
    for (int page = 0; page < 4; page++)
      report_alone(slice, GROUP_PAGE, page, segment_at(handle, PAGE_BYTES * page, PAGE_BYTES), 1);
    /*verilator unroll_disable*/
    for (int word = 0; word < 3; word++)
      report_alone(slice, GROUP_INTERVAL, word, segment_at(handle, 4 * PAGE_BYTES + 100 * word, 100), 1);
    report_alone(slice, GROUP_CONTEXT, 0, segment_at(handle, 4 * PAGE_BYTES + 300, 100), 1);

    // a page touched by a segment that overlaps received data
    report_alone(slice, GROUP_PAGE, 1, segment_at(handle, PAGE_BYTES + 10, 10), 0);

    // a flow that is not resident
    evict_flow(handle);
    report_alone(slice, GROUP_INTERVAL, slice % 3, segment_at(handle, 0, 10), 0);
    report_alone(slice, GROUP_CONTEXT, 0, segment_at(handle, 0, 10), 0);
    clear_status();
  endtask

  task automatic sram_errors();
    clear_status();
    /*verilator unroll_disable*/
    for (int slice = 0; slice < 4; slice++) begin
      fork page_context_bits(slice); join
      fork interval_bits(slice); join
      status_round($sformatf("slice %0d: single errors in the slice's words", slice));
      fork report_each(slice); join
      fork double_errors(slice); join
      fork queue_bits(slice); join
    end
  endtask

  // Place five intervals in one flow of each slice, probe both ends of every
  // slot and fill the gaps in order. Segments are ten cycles apart, so each
  // one reads the list from its SRAM rather than from a forwarding entry.
  task automatic slot_edges();
    bit [8:0] handle;
    int first [5];
    int last [5];
    int order [5];
    int cursor;
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++)
        load_flow(handle_of(slice, 40 + round), random_base());
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++) begin
        handle = handle_of(slice, 40 + round);
        for (int i = 0; i < 5; i++) begin
          first[i] = 1000 + 6000 * i + random_below(4000);
          last[i] = first[i] + random_range(2, 800);
          order[i] = i;
        end
        order.shuffle();

        // fill every slot, then ask for one more
        foreach (order[k])
          send(slice % 2, segment_at(handle, first[order[k]], last[order[k]] - first[order[k]] + 1), 10);
        send(slice % 2, segment_at(handle, 31000, 10), 10);

        // Probe both ends of each slot and widen it by one byte. Every
        // widening rewrites the list, so each end is probed before and
        // after a rewrite.
        /*verilator unroll_disable*/
        for (int i = 0; i < 20; i++) begin
          int slot;
          slot = i / 4;
          send(slice % 2, segment_at(handle, first[slot], 1), 10);
          send(slice % 2, segment_at(handle, last[slot], 1), 10);
          if (i % 4 < 2) begin
            send(slice % 2, segment_at(handle, last[slot] + 1, 1), 10);
            last[slot]++;
          end else begin
            send(slice % 2, segment_at(handle, first[slot] - 1, 1), 10);
            first[slot]--;
          end
        end

        // fill the gaps from rcv_nxt
        cursor = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < 5; i++) begin
          send(slice % 2, segment_at(handle, cursor, first[i] - cursor), 10);
          cursor = last[i] + 1;
        end
      end
      wait_idle();
      note($sformatf("slot edges probed, round %0d", round));
    end
  endtask

  // Flow 60 + p of slice 0 has page p alone invalid. Every span of one to
  // four pages is sent to each flow, and a span must end in code 2 exactly
  // when it touches page p. Spans that share a first page overlap, which
  // gives code 3 and still tells the page check apart.
  task automatic page_spans();
    bit [8:0] handle;
    int first;
    int last;
    /*verilator unroll_disable*/
    for (int page = 0; page < PAGES; page++)
      load_flow(handle_of(0, 60 + page), random_base(), ~(8'd1 << page));
    for (int page = 0; page < PAGES; page++) begin
      handle = handle_of(0, 60 + page);
      for (int low = 0; low < PAGES; low++) begin
        for (int high = low; high < PAGES && high <= low + 3; high++) begin
          first = low * PAGE_BYTES + 4000;
          last = high > low ? high * PAGE_BYTES + 20 : first + 50;
          send(0, segment_at(handle, first, last - first + 1));
        end
      end
    end
    wait_idle();
    note("page mask checked over every span of one to four pages");
  endtask

  // Free one slot by an in-order merge while the other slots stay valid,
  // then extend another slot. The next new interval must take the freed
  // slot, and only the one after it finds the list full. Flow 70 + k of
  // slice 0 frees slot k.
  task automatic slot_reuse();
    bit [8:0] handle;
    int upper;
    int cursor;
    /*verilator unroll_disable*/
    for (int freed = 0; freed < reference.holes; freed++)
      load_flow(handle_of(0, 70 + freed), random_base());
    for (int freed = 0; freed < reference.holes; freed++) begin
      handle = handle_of(0, 70 + freed);

      // fill every slot, the lowest interval in the slot to be freed
      upper = 0;
      for (int slot = 0; slot < reference.holes; slot++) begin
        if (slot == freed) begin
          send(0, segment_at(handle, 1000, 100));
        end else begin
          send(0, segment_at(handle, 10000 + 2000 * upper, 100));
          upper++;
        end
      end

      // free that slot, extend the interval at 10000 and add two more
      send(0, segment_at(handle, 0, 1000));
      send(0, segment_at(handle, 10100, 50));
      send(0, segment_at(handle, 20000, 100));
      send(0, segment_at(handle, 22000, 100));

      // fill the gaps in order
      cursor = 1100;
      for (int i = 0; i < upper; i++) begin
        send(0, segment_at(handle, cursor, 10000 + 2000 * i - cursor));
        cursor = 10100 + 2000 * i + (i == 0 ? 50 : 0);
      end
      send(0, segment_at(handle, cursor, 20000 - cursor));
      send(0, segment_at(handle, 20100, 2000));
    end
    wait_idle();
    /*verilator unroll_disable*/
    for (int freed = 0; freed < reference.holes; freed++)
      evict_flow(handle_of(0, 70 + freed));
    note("freed slots taken again");
  endtask

  // Send the directed segments
  task automatic directed_segments(bit [8:0] plain, bit [8:0] ordered, bit [8:0] masked, bit [8:0] absent);
    bit [63:0] cases [256];
    cases = '{default: 64'hFE00_0000_0000_0000};
    $readmemh("tests/cases/exception_segments.hex", cases);
    for (int i = 0; i < 256 && cases[i][63:56] != 8'hFE; i++) begin
      bit [8:0] target;
      int offset;
      case (cases[i][63:56])
        8'h00: target = plain;
        8'h01: target = masked;
        8'h02: target = ordered;
        8'h03: target = absent;
        default: target = 0;
      endcase
      offset = int'({{8{cases[i][47]}}, cases[i][47:24]});
      if (cases[i][63:56] == 8'hFF)
        wait_idle();
      else
        send(0, segment_at(target, offset, int'(cases[i][23:0])), int'(cases[i][55:48]));
    end
    note($sformatf("directed segments done, exceptions %0d %0d %0d", reference.exceptions[1],
                   reference.exceptions[2], reference.exceptions[3]));
  endtask

  // Segments against a full interval list
  task automatic list_full(bit [8:0] full);
    note("interval list full");
    for (int i = 0; i < reference.holes; i++)
      send(0, segment_at(full, 1000 + 2000 * i, 10));
    send(0, segment_at(full, 20000, 10));
    send(0, segment_at(full, 1005, 10));
    send(0, segment_at(full, 1010, 10));
    send(0, segment_at(full, 21000, 10));
    send(0, segment_at(full, 3010, 1990));
    send(0, segment_at(full, 21000, 10));
    send(0, segment_at(full, 23000, 10));
    send(0, segment_at(full, 1000, 5));
    send(0, segment_at(full, 0, 4000));
    send(0, segment_at(full, 23000, 10));
    send(0, segment_at(full, 4000, 2000));
    send(0, segment_at(full, 8000, 9000));
    send(0, segment_at(full, 6000, 2000));
    send(0, segment_at(full, 5010, 990));
    send(0, segment_at(full, 17000, 4000));
    wait_idle();
  endtask

  // Uncorrectable page and context words
  task automatic uncorrectable_entries(bit [8:0] paged, bit [8:0] broken);
    note("uncorrectable page entries");
    arm(GROUP_PAGE, 0, 1);
    load_flow(paged, random_base());
    send(0, segment_at(paged, 100, 10));
    for (int i = 0; i < reference.holes; i++)
      send(0, segment_at(paged, 9000 + 2000 * i, 10));
    send(0, segment_at(paged, 5000, 10));
    send(0, segment_at(paged, 9010, 10));
    send(0, segment_at(paged, 8000, 1000));
    send(0, segment_at(paged, 8192, 808));
    wait_idle();
    evict_flow(paged);

    note("flow in error");
    arm(GROUP_CONTEXT, 3, 1);
    load_flow(broken, random_base());
    send(0, segment_at(broken, 0, 0));
    send(0, segment_at(broken, 0, 100));
    wait_idle();
    evict_flow(broken);
    send(0, segment_at(broken, 0, 100));
    evict_flow(broken);
    wait_idle();
    check_registers();
  endtask

  // Raise one code in several slices in the same cycle, from both ports
  // sending back to back across the slices.
  task automatic simultaneous_codes();
    note("exceptions of one code from several slices at once");
    load_traffic(1);
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      for (int slice = 0; slice < 4; slice++)
        send(port, plan_segment(traffic[port][slice], 0, 100));
    end
    wait_idle();
    /*verilator unroll_disable*/
    for (int code = 1; code <= 5; code++) begin
      /*verilator unroll_disable*/
      for (int round = 0; round < 4; round++) begin
        for (int port = 0; port < 2; port++) begin
          /*verilator unroll_disable*/
          for (int k = 0; k < 4; k++)
            send(port, code_segment(code, (k + round + port) % 4, port, k));
        end
        wait_idle();
      end
    end
    check_registers();
  endtask

  // Raise one code in two slices at every offset
  task automatic code_pairs();
    note("exception pairs from two slices at every offset");
    /*verilator unroll_disable*/
    for (int code = 1; code <= 5; code++) begin
      /*verilator unroll_disable*/
      for (int first = 0; first < 4; first++) begin
        /*verilator unroll_disable*/
        for (int second = 0; second < 4; second++) begin
          if (second == first)
            continue;
          /*verilator unroll_disable*/
          for (int offset = 0; offset < 4; offset++) begin
            longint start;
            start = cycle + 12;
            send_at(0, code_segment(code, first, 0, offset), start);
            send_at(1, code_segment(code, second, 1, offset), start + offset);
            wait_sent(0);
            wait_sent(1);
          end
        end
      end
      wait_idle();
      check_registers();
    end
  endtask

  // Clear the counters against exceptions. A counter then holds at least
  // the exceptions accepted after the access and at most those whose
  // records had not left before it.
  task automatic counter_clears();
    note("counter clears against exceptions in every slot");
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 3; trial++) begin
      int seen_before [6];
      bit [31:0] decided_after [6];
      bit [31:0] data;
      bit failed;
      bit aborted;
      int waits;
      for (int i = 0; i < 120; i++) begin
        for (int port = 0; port < 2; port++)
          send(port, code_segment(1 + (i + trial + port) % 5, 2 * port + i % 2, port, i % 4));
      end
      wait_cycles(40 + 30 * trial);
      seen_before = exceptions_seen;
      apb_access(1, REG_CONTROL, 32'h1, data, failed, aborted, waits);
      if (failed)
        error("counter clear against exceptions ended with pslverr");
      decided_after = reference.exceptions;
      wait_sent(0);
      wait_sent(1);
      wait_idle();
      /*verilator unroll_disable*/
      for (int code = 1; code <= 5; code++) begin
        bit [31:0] low;
        bit [31:0] high;
        low = reference.exceptions[code] - decided_after[code];
        high = reference.exceptions[code] - 32'(seen_before[code]);
        reg_read(REG_EXC_COUNT1 + 12'(4 * (code - 1)), data);
        if (data < low || data > high)
          error($sformatf("EXC_COUNT%0d reads %0d after a clear against exceptions, outside %0d..%0d", code, data,
                          low, high));
        reference.exceptions[code] = data;
      end
    end
    check_registers();
  endtask

  // Carry the counters past 2,048
  task automatic counter_carries();
    note("not-resident exceptions past 2,048");
    for (int i = 0; i < 2100; i++)
      send(i % 2, plan_segment(handle_of((i / 2) % 4, ABSENT_INDEX + i % 2), 0, 10));
    wait_idle();
    check_registers();

    // carry the code 5 counter too
    note("uncorrectable-context exceptions past 2,048");
    for (int i = 0; i < 2100; i++)
      send(i % 2, code_segment(5, (i / 2) % 4, i % 2, 0));
    wait_idle();
    check_registers();
  endtask

  // Counter clear and register map
  task automatic register_map(bit [8:0] absent);
    bit [31:0] data;
    bit failed;
    bit aborted;
    int waits;
    bit [11:0] unmapped [5];
    unmapped = '{12'h024, 12'h100, 12'hFFC, 12'h006, 12'h011};
    note("counter clear");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 0);
    check_registers();
    send(0, segment_at(absent, 0, 100));
    wait_idle();
    check_registers();

    note("register map");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_EXC_COUNT1, 32'h55);
    reg_write(REG_EXC_COUNT1 + 12'h10, 32'h55);
    reg_write(REG_STATUS, 0);
    reg_write(REG_ECC_INJECT, 32'hFFFF_FE13);
    reg_expect(REG_ECC_INJECT, 32'h13);
    reg_write(REG_ECC_INJECT, 32'h0C);
    check_registers();
    foreach (unmapped[i]) begin
      bit [11:0] address;
      address = unmapped[i];
      apb_access(0, address, 0, data, failed, aborted, waits);
      if (!failed || data != 0)
        error($sformatf("read of unmapped %h: pslverr %b data %h", address, failed, data));
      apb_access(1, address, 32'hFFFF_FFFF, data, failed, aborted, waits);
      if (!failed)
        error($sformatf("write of unmapped %h without pslverr", address));
    end
    check_registers();
  endtask

  // Malformed context requests and a busy hub
  task automatic context_requests(bit [8:0] plain, bit [8:0] absent);
    bit [31:0] data;
    request_t request;
    note("context requests");
    request = '0;
    request.kind = REQUEST_RAW;
    request.words = 1;
    request.word[0] = '0;
    request.word[0][100:90] = 11'h5A5;
    push_request(request);
    request.word[0] = pages_word(52'h1, 52'h2);
    request.word[0][8:0] = 0;
    push_request(request);
    evict_flow(absent);
    request = load_request(plain, random_base(), 8'hFF);
    request.word[1][127:126] = WORD_SEGMENT;
    request.word[2][127:126] = WORD_EVICT;
    request.word[3][127:126] = WORD_HEADER;
    push_request(request);
    wait_free(plain);
    send(0, segment_at(plain, 0, 5000));
    wait_idle();

    note("context hub busy");
    set_ready(READY_RSP, READY_LOW);
    evict_flow(absent, 0);
    data = 0;
    for (int i = 0; i < 20 && !data[2]; i++)
      reg_read(REG_STATUS, data);
    if (!data[2])
      error("STATUS bit 2 clear while a context response waits");
    if (!busy[absent])
      error("context response left while ctx_rsp_ready was low");
    set_ready(READY_RSP, READY_ALWAYS);
    wait_free(absent);
    wait_idle();
    check_registers();
    clear_status();
    check_status();
  endtask

  task automatic exceptions_steps();
    bit [8:0] plain;
    bit [8:0] ordered;
    bit [8:0] masked;
    bit [8:0] full;
    bit [8:0] absent;
    bit [8:0] paged;
    bit [8:0] broken;
    plain = handle_of(0, 2);
    ordered = handle_of(1, 4);
    masked = handle_of(2, 6);
    full = handle_of(3, 8);
    absent = handle_of(1, 100);
    paged = handle_of(0, 10);
    broken = handle_of(3, 12);
    load_flow(plain, random_base());
    load_flow(ordered, random_base());
    load_flow(masked, random_base(), 8'b1011_1101);
    load_flow(full, random_base());
    wait_idle();

    fork directed_segments(plain, ordered, masked, absent); join
    fork list_full(full); join
    fork slot_edges(); join
    fork uncorrectable_entries(paged, broken); join
    fork simultaneous_codes(); join
    fork code_pairs(); join
    fork counter_clears(); join
    fork counter_carries(); join
    fork register_map(absent); join
    fork context_requests(plain, absent); join

    note("page mask spans");
    fork page_spans(); join
    note("slot reuse after an in-order merge");
    fork slot_reuse(); join
  endtask

  // Pass 16,384 commands of one slice while a record waits
  task automatic tag_wrap_steps();
    bit [8:0] waiting;
    bit [8:0] handle;
    longint start;
    int count;
    waiting = handle_of(2, 0);
    handle = handle_of(2, 2);
    load_flow(waiting, random_base());
    load_flow(handle, random_base());
    wait_idle();
    set_ready(READY_CPL, READY_LOW);
    send(0, segment_at(waiting, 0, 100));
    wait_sent(0);
    wait_cycles(50);
    start = commands_of_slice[2];
    count = 16500;
    note($sformatf("%0d one-byte segments of one slice with cpl_ready low", count));
    for (int i = 0; i < count; i++)
      send(0, segment_at(handle, i, 1), 2);
    while (dsc_items[0].size() > 0) begin
      wait_cycles(4000);
      note($sformatf("%0d commands of slice 2 accepted", commands_of_slice[2] - start));
    end
    wait_sent(0);
    while (book[handle].commands.size() != 0)
      @(posedge clk);
    note($sformatf("%0d commands of slice 2 accepted with cpl_ready low", commands_of_slice[2] - start));
    if (commands_of_slice[2] - start <= 16384)
      error("not enough commands accepted");
    set_ready(READY_CPL, READY_ALWAYS);
    wait_idle();
    note($sformatf("%0d updates left in %0d records", book[handle].updates, book[handle].releases));
    evict_flow(handle);
    evict_flow(waiting);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("holes=%d", holes))
      holes = 5;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    for (int i = 0; i < 8; i++)
      void'(random_word());

    cycle = 0;
    errors = 0;
    reference = new(holes);
    foreach (book[h])
      book[h] = new();
    foreach (flow_base[h])
      flow_base[h] = 0;
    foreach (plan[h])
      plan[h] = '0;
    busy = 0;
    inject_register = 0;
    foreach (lost_flow[i]) begin
      lost_flow[i] = -1;
      lost_seen[i] = 0;
      commands_of_slice[i] = 0;
      queue_words[i] = 0;
    end
    foreach (exceptions_seen[i]) begin
      exceptions_seen[i] = 0;
      exceptions_offered[i] = 0;
    end
    commands_total = 0;
    records_total = 0;
    hold_dma = 0;
    hold_cpl = 0;
    hold_rsp = 0;
    bridge_watched = 0;
    bridge_held = 0;
    pclk_calm = 0;
    preset_calm = 0;
    preset_low_edges = 0;
    preset_high_edges = 0;
    held_dma_data = 0;
    held_cpl_data = 0;
    held_rsp_data = 0;
    exception_open = 0;
    exception_first = 0;
    presented = 0;
    accepted = '{0, 0};
    last_accept = '{-10, -10};
    generate_on = 0;
    generate_spacing = 2;
    schedule = 0;
    generate_due = '{0, 0};
    backlog_most = '{0, 0};
    dropping = 0;
    slot_gap = 0;
    slot_base = 0;
    slot_count = 0;
    slot_accepted = '{0, 0};
    slots_behind_most = '{0, 0};
    slots_lost = '{0, 0};
    idle_permille = 0;
    generate_limit = '{0, 0};
    exception_permille = 0;
    hot_size = 0;
    hot_step = 1;
    hot_start = '{0, 0};
    hot_count = '{0, 0};
    skip_permille = 0;
    fill_permille = 0;
    short_segments = 0;
    request_active = 0;
    request_waiting = 0;
    request_word = 0;
    request_next = 0;
    request_now = '0;
    recycle_on = 0;
    recycle_busy = 0;
    sweeping = 0;
    stall_cycles = '{0, 0};
    foreach (ready_mode[i]) begin
      ready_mode[i] = READY_ALWAYS;
      ready_percent[i] = 50;
      ready_run[i] = 0;
      ready_level[i] = 1;
    end
    measuring = 0;
    measure_skip = 0;
    measure_first = '{0, 0};
    measure_last = '{0, 0};
    measure_count = '{0, 0};
    latency_armed = 0;
    latency_start = -1;
    latency_last = 0;

    // drive every input from time zero
    dsc_valid = 0;
    dsc_data[0] = 0;
    dsc_data[1] = 0;
    dma_ready = 1;
    cpl_ready = 1;
    ctx_req_valid = 0;
    ctx_req_data = 0;
    ctx_rsp_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_n = 0;
    presetn = 0;
    clk_reset = 1;
    reset_since = 0;
    note($sformatf("test %s, seed %0d, clock period %0.3f ns, %0d holes", test_name, seed, period_ns, holes));

    // reset both domains at power-up
    repeat (40) @(posedge clk);
    #0.2ns;
    rst_n = 1;
    clk_reset = 0;
    repeat (3) @(posedge pclk);
    #1.3ns;
    presetn = 1;
    repeat (4) @(posedge pclk);
    wait_cycles(20);
    bridge_watched = 1;

    // Run the tests of a comma-separated list in turn, each one after the
    // first from a core reset
    split_names(test_name, tests);
    foreach (tests[part]) begin
      if (part > 0)
        restart_core();
      case (tests[part])
        "workload": run_workload();
        "latency": run_latency();
        "one_slice": run_one_slice();
        "stalls": run_stalls();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "evict": run_evict();
        "ecc": run_ecc();
        "exceptions": run_exceptions();
        "tag_wrap": run_tag_wrap();
        "hold_pending": run_hold_pending();
        "test_mode": run_test_mode();
        "apb_core_reset": run_apb_core_reset();
        "short_reset": run_short_reset();
        default: error({"unknown test ", tests[part]});
      endcase
    end
    finish_run();
  end

  // Stop a hung run
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 400000;
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk);
      if (cycle > limit) begin
        $display("ERROR watchdog: run still going after %0d cycles", limit);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // Run each test, and the larger steps within one, as a forked process.
  // Every task is inlined into its caller, but a forked process becomes a
  // coroutine of its own in the C++ model, which keeps each function small
  // enough to compile in seconds. The caller waits at the join, so the
  // order of events is unchanged.
  task automatic run_workload();
    fork workload_steps(); join
  endtask

  task automatic run_latency();
    fork latency_steps(); join
  endtask

  task automatic run_one_slice();
    fork one_slice_steps(); join
  endtask

  task automatic run_stalls();
    fork stalls_steps(); join
  endtask

  task automatic run_core_reset();
    fork core_reset_steps(); join
  endtask

  task automatic run_apb_reset();
    fork apb_reset_steps(); join
  endtask

  task automatic run_evict();
    fork evict_steps(); join
  endtask

  task automatic run_ecc();
    fork ecc_steps(); join
  endtask

  task automatic run_exceptions();
    fork exceptions_steps(); join
  endtask

  task automatic run_tag_wrap();
    fork tag_wrap_steps(); join
  endtask

  task automatic run_test_mode();
    fork test_mode_steps(); join
  endtask

  task automatic run_apb_core_reset();
    fork apb_core_reset_steps(); join
  endtask

  task automatic run_short_reset();
    fork short_reset_steps(); join
  endtask

  task automatic run_hold_pending();
    fork hold_pending_steps(); join
  endtask

endmodule
