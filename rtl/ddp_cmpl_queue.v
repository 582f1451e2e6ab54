// Coalescer and completion queue
module ddp_cmpl_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         op_valid,
  input  [89:0] op_word,
  output        op_take,
  input         inj_arm,
  input         inj_double,
  output        word_present,
  output        word_valid,
  output [57:0] word,
  input         word_pop,
  input         cpl_accept,
  output        evt_request,
  output [6:0]  evt_flow,
  input         evt_grant,
  output        ecc_fixed,
  output        ecc_failed
);

  localparam [1:0] TYPE_UPDATE = 2'b01;
  localparam [1:0] TYPE_EXCEPTION = 2'b10;
  localparam [1:0] TYPE_MARKER = 2'b11;

  // Queue pointers, one lap bit above the SRAM address
  reg  [8:0] write_pointer;
  reg  [8:0] read_pointer;
  reg  [8:0] accept_pointer;
  wire [8:0] queue_count;
  wire       space_one;
  wire       space_two;

  assign queue_count = write_pointer - read_pointer;
  assign space_one = ~queue_count[8];
  assign space_two = ~queue_count[8] & ~(&queue_count[7:0]);

  // Execute stage
  reg         exec_valid;
  reg         exec_phase;
  reg  [89:0] exec_word;
  reg         exec_open;
  reg  [8:0]  exec_slot;
  wire        exec_clk;
  wire [1:0]  exec_type;
  wire [6:0]  exec_flow;
  wire        is_update;
  wire        is_exception;
  wire        is_marker;
  wire        slot_read;
  wire        exec_hit;
  wire        exec_append;
  wire        exception_write;
  wire        marker_done;
  wire        exec_write;
  wire        exec_complete;
  wire [8:0]  write_slot;
  reg         marker_valid;
  reg  [6:0]  marker_flow;
  reg  [8:0]  marker_position;

  assign exec_type = exec_word[89:88];
  assign exec_flow = exec_word[84:78];
  assign is_update = exec_type == TYPE_UPDATE;
  assign is_exception = exec_type == TYPE_EXCEPTION;
  assign is_marker = exec_type == TYPE_MARKER;

  // The open slot is still unread when it lies less than 256 words ahead of
  // the read pointer. Slots that were read sit fewer than 140 words behind it,
  // because a sweep closes them once the read pointer leaves their quarter.
  assign slot_read = exec_slot[8] ^ read_pointer[8] ^ (exec_slot[7:0] < read_pointer[7:0]);
  assign exec_hit = is_update & exec_open & ~slot_read;
  assign exec_append = is_update & ~exec_hit & space_one;
  assign exception_write = is_exception & (exec_phase | space_two);
  assign marker_done = is_marker & ~marker_valid;

  assign exec_write = exec_valid & (exec_hit | exec_append | exception_write);
  assign exec_complete = exec_valid & (exec_hit | exec_append | (is_exception & exec_phase) | marker_done);
  assign write_slot = exec_hit ? exec_slot : write_pointer;
  assign op_take = op_valid & (~exec_valid | exec_complete);

  // Look up the flow of the next operation
  wire       table_open;
  wire [8:0] table_slot;
  wire       forward;
  wire       forward_pending;
  wire       lookup_open;
  wire [8:0] lookup_slot;
  reg  [3:0] sweep;
  reg        table_set;
  reg        table_clear;
  reg  [6:0] table_flow;
  reg  [8:0] table_slot_next;
  reg  [8:0] pending_slot;

  // Write the table one cycle late, so that its 128 entries do not load the
  // execute decision, and forward the pending write to the lookup.
  always @(posedge clk) begin
    if (!rst_n) begin
      table_set <= 1'b0;
      table_clear <= 1'b0;
    end else begin
      table_set <= exec_valid & exec_append;
      table_clear <= exec_valid & ((is_exception & exec_phase) | marker_done);
    end
  end

  // The pending slot is held twice, because the table copy drives every
  // entry and would slow the forwarding path.
  always @(posedge clk) begin
    table_flow <= exec_flow;
    table_slot_next <= write_pointer;
    pending_slot <= write_slot;
  end

  ddp_cmpl_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_flow  (op_word[84:78]),
    .read_open  (table_open),
    .read_slot  (table_slot),
    .set        (table_set),
    .clear      (table_clear),
    .write_flow (table_flow),
    .write_slot (table_slot_next),
    .sweep      (sweep)
  );

  // Take the newest state of the flow
  assign forward = exec_complete & (exec_flow == op_word[84:78]);
  assign forward_pending = (table_set | table_clear) & (table_flow == op_word[84:78]);
  assign lookup_open = forward ? is_update : (forward_pending ? table_set : table_open);
  assign lookup_slot = forward ? write_slot : (forward_pending ? pending_slot : table_slot);

  ddp_clock_gate u_exec_gate (
    .clk       (clk),
    .enable    (op_take),
    .scan_en   (scan_en),
    .gated_clk (exec_clk)
  );

  always @(posedge exec_clk) begin
    exec_word <= op_word;
    exec_open <= lookup_open;
    exec_slot <= lookup_slot;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      exec_valid <= 1'b0;
      exec_phase <= 1'b0;
    end else begin
      if (op_take | exec_complete)
        exec_valid <= op_take;
      if (exec_valid & exception_write)
        exec_phase <= ~exec_phase;
    end
  end

  // Evict marker
  always @(posedge clk) begin
    if (!rst_n)
      marker_valid <= 1'b0;
    else if (exec_valid & marker_done)
      marker_valid <= 1'b1;
    else if (evt_grant)
      marker_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (exec_valid & marker_done) begin
      marker_flow <= exec_flow;
      marker_position <= write_pointer;
    end
  end

  assign evt_request = marker_valid & (accept_pointer == marker_position);
  assign evt_flow = marker_flow;

  // Form the queue word
  reg         first_word;
  wire        second_word;
  wire [56:0] queue_data;
  wire [63:0] queue_code;
  reg         inject_pending;
  reg         inject_double;
  wire [63:0] write_code;

  // Keep the first-word flag in its own flop, so the word selects of the
  // encoder input come straight from flops.
  always @(posedge clk) begin
    if (op_take)
      first_word <= op_word[89:88] == TYPE_EXCEPTION;
    else if (exec_valid & exception_write)
      first_word <= 1'b0;
  end

  assign second_word = exec_phase;
  assign queue_data[56] = first_word;
  assign queue_data[55] = first_word ? exec_word[77] : second_word;
  assign queue_data[54:42] = first_word ? exec_word[76:64] : 13'd0;
  assign queue_data[41:39] = first_word ? exec_word[87:85] : 3'd0;
  assign queue_data[38:32] = exec_flow;
  assign queue_data[31:0] = second_word ? exec_word[63:32] : exec_word[31:0];

  ddp_secded_enc u_encoder (
    .data (queue_data),
    .code (queue_code)
  );

  // Corrupt the next written word when armed
  always @(posedge clk) begin
    if (!rst_n)
      inject_pending <= 1'b0;
    else if (inj_arm)
      inject_pending <= 1'b1;
    else if (exec_write)
      inject_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (inj_arm)
      inject_double <= inj_double;
  end

  assign write_code = queue_code ^ {62'd0, inject_pending & inject_double, inject_pending};

  // SRAM port, writes first
  wire        read_issue;
  wire        read_room;
  wire [63:0] read_data;
  wire [2:0]  prefetch_count;
  reg         read_pending;
  reg         raw_valid;
  reg  [63:0] raw_code;
  wire        raw_clk;

  assign read_room = ({1'b0, prefetch_count} + {3'd0, read_pending} + {3'd0, raw_valid}) < 4'd4;
  assign read_issue = ~exec_write & (write_pointer != read_pointer) & read_room;

  ddp_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (exec_write | read_issue),
    .we    (exec_write),
    .addr  (exec_write ? write_slot[7:0] : read_pointer[7:0]),
    .wdata (write_code),
    .rdata (read_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      accept_pointer <= 9'd0;
      sweep <= 4'd0;
      read_pending <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {8'd0, exec_valid & (exec_append | exception_write)};
      read_pointer <= read_pointer + {8'd0, read_issue};
      accept_pointer <= accept_pointer + {8'd0, cpl_accept};
      sweep[0] <= read_issue & (read_pointer[8:0] == 9'd127);
      sweep[1] <= read_issue & (read_pointer[8:0] == 9'd255);
      sweep[2] <= read_issue & (read_pointer[8:0] == 9'd383);
      sweep[3] <= read_issue & (read_pointer[8:0] == 9'd511);
      read_pending <= read_issue;
      raw_valid <= read_pending;
    end
  end

  // Register the SRAM output before decoding
  ddp_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always @(posedge raw_clk) begin
    raw_code <= read_data;
  end

  // Decode and format for cpl_
  wire [56:0] decoded;
  wire        fixed;
  wire        failed;
  wire        good;
  wire        good_first;
  wire [57:0] read_word;

  ddp_secded_dec u_decoder (
    .code   (raw_code),
    .data   (decoded),
    .fixed  (fixed),
    .failed (failed)
  );

  assign good = ~failed;
  assign good_first = good & decoded[56];
  assign read_word[57] = good & (decoded[56] | decoded[55]);
  assign read_word[56] = good & ~decoded[56];
  assign read_word[55:42] = good_first ? decoded[55:42] : 14'd0;
  assign read_word[41:39] = failed ? 3'd5 : (good_first ? decoded[41:39] : 3'd0);
  assign read_word[38:32] = good ? decoded[38:32] : 7'd0;
  assign read_word[31:0] = good ? decoded[31:0] : 32'd0;

  assign ecc_fixed = raw_valid & fixed;
  assign ecc_failed = raw_valid & failed;

  // Prefetch buffer
  wire second_present;

  ddp_cmpl_prefetch u_prefetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (raw_valid),
    .write_word   (read_word),
    .count        (prefetch_count),
    .head_valid   (word_present),
    .second_valid (second_present),
    .head_word    (word),
    .pop          (word_pop)
  );

  // An exception's first word waits until its second word is buffered or
  // is written into the buffer at the end of this cycle
  assign word_valid = word_present & (~(word[57] & ~word[56]) | second_present | raw_valid);

endmodule
