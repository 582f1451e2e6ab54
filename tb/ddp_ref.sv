// Placement engine reference model

package ddp_ref;

  localparam int FLOWS = 512;
  localparam int PAGES = 8;
  localparam int PAGE_BYTES = 4096;
  localparam int WINDOW_BYTES = 32768;
  localparam int MAX_LENGTH = 9216;
  localparam int MAX_HOLES = 5;

  // exception codes
  localparam bit [2:0] CODE_PLACED = 3'd0;
  localparam bit [2:0] CODE_NOT_RESIDENT = 3'd1;
  localparam bit [2:0] CODE_WINDOW = 3'd2;
  localparam bit [2:0] CODE_OVERLAP = 3'd3;
  localparam bit [2:0] CODE_FULL = 3'd4;
  localparam bit [2:0] CODE_ECC = 3'd5;

  // context response status
  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_NOT_RESIDENT = 2'd1;
  localparam bit [1:0] STATUS_ERROR = 2'd2;
  localparam bit [1:0] STATUS_BAD_REQUEST = 2'd3;

  // context word types and response operations
  localparam bit [1:0] WORD_SEGMENT = 2'b00;
  localparam bit [1:0] WORD_HEADER = 2'b01;
  localparam bit [1:0] WORD_PAGES = 2'b10;
  localparam bit [1:0] WORD_EVICT = 2'b11;
  localparam bit [1:0] OP_BAD = 2'b00;
  localparam bit [1:0] OP_LOAD = 2'b01;
  localparam bit [1:0] OP_EVICT = 2'b11;

  // completion word kinds
  localparam bit [1:0] KIND_LOST = 2'b00;
  localparam bit [1:0] KIND_RELEASE = 2'b01;
  localparam bit [1:0] KIND_EXCEPTION = 2'b10;
  localparam bit [1:0] KIND_EXCEPTION_PB = 2'b11;

  // injection groups
  localparam int GROUP_PAGE = 0;
  localparam int GROUP_INTERVAL = 1;
  localparam int GROUP_CONTEXT = 2;
  localparam int GROUP_QUEUE = 3;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_ECC_INJECT = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_EXC_COUNT1 = 12'h010;
  localparam bit [31:0] ID_VALUE = 32'h4444_5000;

  // state of a stored word
  localparam bit [1:0] WORD_CLEAN = 2'd0;
  localparam bit [1:0] WORD_SINGLE = 2'd1;
  localparam bit [1:0] WORD_DOUBLE = 2'd2;
  localparam bit [1:0] WORD_UNKNOWN = 2'd3;

  typedef struct packed {
    bit [31:0] seq;
    bit [31:0] pb;
    bit [13:0] length;
    bit [8:0] handle;
  } segment_t;

  typedef struct packed {
    bit resident;
    bit error;
    bit [31:0] base;
    bit [7:0] mask;
    bit [7:0][51:0] frame;
    bit [15:0] rcv_nxt;
    bit [MAX_HOLES-1:0] slot_valid;
    bit [MAX_HOLES-1:0][14:0] slot_first;
    bit [MAX_HOLES-1:0][14:0] slot_last;
    bit [1:0] context_word;
    bit [1:0] interval_word;
    bit [7:0][1:0] page_word;
  } flow_t;

  typedef struct packed {
    bit [2:0] code;
    bit [2:0] count;
    bit [3:0][127:0] command;
    bit update;
    bit [31:0] update_seq;
  } outcome_t;

  function automatic bit [127:0] descriptor(segment_t s);
    bit [127:0] word;
    word = '0;
    word[31:0] = s.seq;
    word[63:32] = s.pb;
    word[77:64] = s.length;
    word[86:78] = s.handle;
    return word;
  endfunction

  function automatic segment_t fields(bit [127:0] word);
    segment_t s;
    s.seq = word[31:0];
    s.pb = word[63:32];
    s.length = word[77:64];
    s.handle = word[86:78];
    return s;
  endfunction

  function automatic bit [127:0] response(bit [8:0] handle, bit [31:0] seq, bit [1:0] status, bit [1:0] op);
    bit [127:0] word;
    word = '0;
    word[8:0] = handle;
    word[63:32] = seq;
    word[121:120] = status;
    word[127:126] = op;
    return word;
  endfunction

  function automatic bit [127:0] command_word(bit [63:0] host, bit [31:0] pb, int length, bit [8:0] handle);
    bit [127:0] word;
    word = '0;
    word[63:0] = host;
    word[95:64] = pb;
    word[108:96] = length[12:0];
    word[117:109] = handle;
    return word;
  endfunction

  // Build context request words
  function automatic bit [127:0] header_word(bit [8:0] handle, bit [31:0] base, bit [7:0] mask);
    bit [127:0] word;
    word = '0;
    word[127:126] = WORD_HEADER;
    word[8:0] = handle;
    word[63:32] = base;
    word[71:64] = mask;
    return word;
  endfunction

  function automatic bit [127:0] pages_word(bit [51:0] even_frame, bit [51:0] odd_frame);
    bit [127:0] word;
    word = '0;
    word[127:126] = WORD_PAGES;
    word[51:0] = even_frame;
    word[115:64] = odd_frame;
    return word;
  endfunction

  function automatic bit [127:0] evict_word(bit [8:0] handle);
    bit [127:0] word;
    word = '0;
    word[127:126] = WORD_EVICT;
    word[8:0] = handle;
    return word;
  endfunction

  class model;
    int holes;
    flow_t flow [FLOWS];
    bit [31:0] exceptions [6];
    bit [3:0] armed [4];
    bit [3:0] armed_double [4];

    // STATUS bits that must be set, and that may be set, since the last clear
    bit fixed_must;
    bit fixed_may;
    bit failed_must;
    bit failed_may;

    function new(int holes_in = 4);
      holes = holes_in;
      foreach (flow[i]) begin
        flow[i] = '0;
        flow[i].context_word = WORD_UNKNOWN;
        flow[i].interval_word = WORD_UNKNOWN;
        flow[i].page_word = {PAGES{WORD_UNKNOWN}};
      end
      foreach (exceptions[i]) exceptions[i] = 0;
      foreach (armed[i]) begin
        armed[i] = 0;
        armed_double[i] = 0;
      end
      fixed_must = 0;
      fixed_may = 0;
      failed_must = 0;
      failed_may = 0;
    endfunction

    function model copy();
      model twin;
      twin = new(holes);
      twin.flow = flow;
      twin.exceptions = exceptions;
      twin.armed = armed;
      twin.armed_double = armed_double;
      twin.fixed_must = fixed_must;
      twin.fixed_may = fixed_may;
      twin.failed_must = failed_must;
      twin.failed_may = failed_may;
      return twin;
    endfunction

    // Reset the clk domain. Flop state is lost and SRAM contents stay.
    function void core_reset();
      foreach (flow[i]) begin
        flow[i].resident = 0;
        flow[i].error = 0;
      end
      foreach (exceptions[i]) exceptions[i] = 0;
      foreach (armed[i]) begin
        armed[i] = 0;
        armed_double[i] = 0;
      end
      fixed_must = 0;
      fixed_may = 0;
      failed_must = 0;
      failed_may = 0;
    endfunction

    function void arm(int group, int slice, bit double_error);
      armed[slice][group] = 1;
      armed_double[slice][group] = double_error;
    endfunction

    function bit [1:0] injected(int group, int slice);
      bit [1:0] state;
      state = WORD_CLEAN;
      if (armed[slice][group]) begin
        state = armed_double[slice][group] ? WORD_DOUBLE : WORD_SINGLE;
        armed[slice][group] = 0;
      end
      return state;
    endfunction

    // Take the state of a word that the bench changed through the SRAM
    // backdoor
    function void mark_word(bit [8:0] handle, int group, int page, bit [1:0] state);
      case (group)
        GROUP_PAGE: flow[handle].page_word[page] = state;
        GROUP_INTERVAL: flow[handle].interval_word = state;
        default: flow[handle].context_word = state;
      endcase
    endfunction

    function void clear_exceptions();
      foreach (exceptions[i]) exceptions[i] = 0;
    endfunction

    function void clear_status(bit fixed, bit failed);
      if (fixed) begin
        fixed_must = 0;
        fixed_may = 0;
      end
      if (failed) begin
        failed_must = 0;
        failed_may = 0;
      end
    endfunction

    // Describe a STATUS mismatch, or return an empty string
    function string status_mismatch(bit [31:0] value);
      if (value[31:2] != 0)
        return $sformatf("STATUS reads %h, bits 31:2 must be 0 with the context hub idle", value);
      if (fixed_must && !value[0])
        return "STATUS bit 0 clear after a corrected error was read";
      if (!fixed_may && value[0])
        return "STATUS bit 0 set with no corrected error read";
      if (failed_must && !value[1])
        return "STATUS bit 1 clear after an uncorrectable error was read";
      if (!failed_may && value[1])
        return "STATUS bit 1 set with no uncorrectable error read";
      return "";
    endfunction

    // Note what a read of the flow's words might report
    function void note_possible(bit [8:0] handle, bit pages);
      flow_t state;
      state = flow[handle];
      if (state.context_word == WORD_SINGLE || state.interval_word == WORD_SINGLE)
        fixed_may = 1;
      if (state.context_word == WORD_DOUBLE || state.interval_word == WORD_DOUBLE)
        failed_may = 1;
      if (state.context_word == WORD_UNKNOWN || state.interval_word == WORD_UNKNOWN) begin
        fixed_may = 1;
        failed_may = 1;
      end
      if (pages) begin
        for (int p = 0; p < PAGES; p++) begin
          if (state.page_word[p] == WORD_SINGLE || state.page_word[p] == WORD_UNKNOWN)
            fixed_may = 1;
          if (state.page_word[p] == WORD_DOUBLE || state.page_word[p] == WORD_UNKNOWN)
            failed_may = 1;
        end
      end
    endfunction

    function void count(bit [2:0] code);
      exceptions[code] = exceptions[code] + 1;
      if (code == CODE_ECC)
        failed_may = 1;
    endfunction

    // Process a segment in arrival order. A segment that closely follows the
    // previous merge of its flow takes the forwarded list, so it never sees a
    // damaged interval word that the previous segment wrote.
    function outcome_t segment(bit [127:0] word, bit forwarded = 0);
      segment_t s;
      flow_t state;
      outcome_t result;
      bit [31:0] offset;
      int first;
      int last;
      int first_page;
      int last_page;
      int target;
      int low;
      int high;
      bit [15:0] next;
      bit read_broken;
      int slice;

      s = fields(word);
      state = flow[s.handle];
      result = '0;
      slice = s.handle[8:7];
      note_possible(s.handle, 1);

      // check residency
      if (!state.resident) begin
        result.code = CODE_NOT_RESIDENT;
        count(result.code);
        return result;
      end

      // check the error bit and damaged words
      if (state.context_word == WORD_SINGLE)
        fixed_must = 1;
      if (!forwarded && state.interval_word == WORD_SINGLE)
        fixed_must = 1;
      read_broken = state.context_word == WORD_DOUBLE || (!forwarded && state.interval_word == WORD_DOUBLE);
      if (state.error || read_broken) begin
        if (read_broken) begin
          failed_must = 1;
          flow[s.handle].error = 1;
        end
        result.code = CODE_ECC;
        count(result.code);
        return result;
      end

      // check the window and pages
      offset = s.seq - state.base;
      if (s.length == 0 || s.length > MAX_LENGTH || offset >= WINDOW_BYTES || offset + s.length > WINDOW_BYTES) begin
        result.code = CODE_WINDOW;
        count(result.code);
        return result;
      end
      first = int'(offset);
      last = first + int'(s.length) - 1;
      first_page = first / PAGE_BYTES;
      last_page = last / PAGE_BYTES;
      for (int p = first_page; p <= last_page; p++) begin
        if (!state.mask[p]) begin
          result.code = CODE_WINDOW;
          count(result.code);
          return result;
        end
      end

      // check for overlap
      if (first < int'(state.rcv_nxt)) begin
        result.code = CODE_OVERLAP;
        count(result.code);
        return result;
      end
      for (int i = 0; i < holes; i++) begin
        if (state.slot_valid[i] && int'(state.slot_first[i]) <= first && first <= int'(state.slot_last[i])) begin
          result.code = CODE_OVERLAP;
          count(result.code);
          return result;
        end
      end

      // merge the interval
      if (first == int'(state.rcv_nxt)) begin
        next = 16'(last + 1);
        for (int i = 0; i < holes; i++) begin
          if (state.slot_valid[i] && int'(state.slot_first[i]) <= last + 1 && last + 1 <= int'(state.slot_last[i]) + 1)
            next = 16'(int'(state.slot_last[i]) + 1);
        end
        for (int i = 0; i < holes; i++) begin
          if (state.slot_valid[i] && int'(state.slot_first[i]) <= last + 1)
            state.slot_valid[i] = 0;
        end
        state.rcv_nxt = next;
        result.update = 1;
        result.update_seq = state.base + 32'(next);
      end else begin
        target = -1;
        low = first;
        high = last;
        for (int i = 0; i < holes; i++) begin
          if (state.slot_valid[i] && int'(state.slot_first[i]) <= last + 1 && int'(state.slot_last[i]) + 1 >= first) begin
            if (int'(state.slot_first[i]) < low)
              low = int'(state.slot_first[i]);
            if (int'(state.slot_last[i]) > high)
              high = int'(state.slot_last[i]);
            if (target < 0)
              target = i;
            else
              state.slot_valid[i] = 0;
          end
        end
        if (target < 0) begin
          for (int i = holes - 1; i >= 0; i--) begin
            if (!state.slot_valid[i])
              target = i;
          end
        end
        if (target < 0) begin
          result.code = CODE_FULL;
          count(result.code);
          return result;
        end
        state.slot_valid[target] = 1;
        state.slot_first[target] = 15'(low);
        state.slot_last[target] = 15'(high);
      end

      // check page entries after the merge
      for (int p = first_page; p <= last_page; p++) begin
        if (state.page_word[p] == WORD_DOUBLE) begin
          failed_must = 1;
          result = '0;
          result.code = CODE_ECC;
          count(result.code);
          return result;
        end
      end
      for (int p = first_page; p <= last_page; p++) begin
        if (state.page_word[p] == WORD_SINGLE)
          fixed_must = 1;
      end

      // split at page boundaries
      for (int p = first_page; p <= last_page; p++) begin
        int command_first;
        int command_last;
        bit [63:0] host;
        command_first = (p * PAGE_BYTES > first) ? p * PAGE_BYTES : first;
        command_last = (p * PAGE_BYTES + PAGE_BYTES - 1 < last) ? p * PAGE_BYTES + PAGE_BYTES - 1 : last;
        host = {state.frame[p], 12'(command_first % PAGE_BYTES)};
        result.command[result.count] = command_word(host, s.pb + 32'(command_first - first),
                                                    command_last - command_first + 1, s.handle);
        result.count = result.count + 1;
      end

      // write back the interval list
      state.interval_word = injected(GROUP_INTERVAL, slice);
      flow[s.handle] = state;
      return result;
    endfunction

    function bit [127:0] load(bit [8:0] handle, bit [31:0] base, bit [7:0] mask, bit [7:0][51:0] frame);
      flow_t state;
      bit [1:0] page_state;
      int slice;
      slice = handle[8:7];
      state = '0;
      state.resident = 1;
      state.base = base;
      state.mask = mask;
      state.frame = frame;
      state.context_word = injected(GROUP_CONTEXT, slice);
      state.interval_word = injected(GROUP_INTERVAL, slice);

      // Damage pages 0 and 1, which the first page table write of a load stores.
      page_state = injected(GROUP_PAGE, slice);
      state.page_word = '0;
      state.page_word[0] = page_state;
      state.page_word[1] = page_state;
      flow[handle] = state;
      return response(handle, base, STATUS_DONE, OP_LOAD);
    endfunction

    function bit [127:0] evict(bit [8:0] handle);
      flow_t state;
      bit [1:0] status;
      bit [31:0] seq;
      state = flow[handle];
      note_possible(handle, 0);
      seq = 0;
      if (!state.resident) begin
        status = STATUS_NOT_RESIDENT;
      end else begin
        if (state.context_word == WORD_SINGLE || state.interval_word == WORD_SINGLE)
          fixed_must = 1;
        if (state.context_word == WORD_DOUBLE || state.interval_word == WORD_DOUBLE)
          failed_must = 1;
        if (state.error || state.context_word == WORD_DOUBLE || state.interval_word == WORD_DOUBLE) begin
          status = STATUS_ERROR;
        end else begin
          status = STATUS_DONE;
          seq = state.base + 32'(state.rcv_nxt);
        end
      end
      flow[handle].resident = 0;
      flow[handle].error = 0;
      return response(handle, seq, status, OP_EVICT);
    endfunction

    function bit [127:0] bad_request();
      return response(9'd0, 32'd0, STATUS_BAD_REQUEST, OP_BAD);
    endfunction
  endclass

endpackage
