// Command buffer and page split
module ddp_slice_split (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              reserve,
  output             has_room,
  input              write,
  input  [1:0]       write_kind,
  input  [6:0]       write_flow,
  input  [31:0]      write_seq,
  input  [31:0]      write_pb,
  input  [13:0]      write_length,
  input  [2:0]       write_code,
  input  [14:0]      write_first,
  input  [1:0]       write_final,
  input  [12:0]      write_first_length,
  input  [12:0]      write_last_length,
  input  [31:0]      write_pb_base,
  input              write_update,
  input  [31:0]      write_update_seq,
  input  [207:0]     write_frames,
  output reg         cmd_valid,
  input              cmd_ready,
  output reg [127:0] cmd_data
);

  localparam DEPTH = 4;
  localparam ENTRY_BITS = 406;

  localparam [1:0] KIND_PLACE = 2'b00;
  localparam [1:0] KIND_UPDATE = 2'b01;

  // Entry layout
  localparam KIND_LSB = 0;
  localparam FLOW_LSB = 2;
  localparam SEQ_LSB = 9;
  localparam PB_LSB = 41;
  localparam LENGTH_LSB = 73;
  localparam CODE_LSB = 87;
  localparam FIRST_LSB = 90;
  localparam FINAL_LSB = 105;
  localparam FIRST_LENGTH_LSB = 107;
  localparam LAST_LENGTH_LSB = 120;
  localparam BASE_LSB = 133;
  localparam UPDATE_LSB = 165;
  localparam UPDATE_SEQ_LSB = 166;
  localparam FRAMES_LSB = 198;

  wire [ENTRY_BITS-1:0] write_entry = {write_frames, write_update_seq, write_update, write_pb_base,
                                       write_last_length, write_first_length, write_final,
                                       write_first, write_code, write_length,
                                       write_pb, write_seq, write_flow, write_kind};

  // The read select is kept in one copy for each part of the head entry.
  // A single copy drove 406 loads through four buffer levels, 300 ps of the
  // slice's worst path to cmd_data.
  localparam SELECT_COPIES = 8;
  localparam PART_BITS = (ENTRY_BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  reg [1:0] write_pointer;
  (* keep *) reg [SELECT_COPIES*DEPTH-1:0] read_select;
  reg [2:0] count;
  reg [2:0] credit;
  reg [1:0] command_index;
  reg       sending_update;

  // Entries, each behind its own clock gate
  wire [DEPTH*ENTRY_BITS-1:0] entries;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      localparam [1:0] INDEX = e;
      wire entry_clk;
      reg [ENTRY_BITS-1:0] entry;

      ddp_clock_gate u_gate (
        .clk       (clk),
        .enable    (write & (write_pointer == INDEX)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk)
        entry <= write_entry;

      assign entries[e*ENTRY_BITS +: ENTRY_BITS] = entry;
    end
  endgenerate

  // Head entry
  reg [ENTRY_BITS-1:0] head;
  integer k;
  integer b;

  always @* begin
    head = {ENTRY_BITS{1'b0}};
    for (k = 0; k < DEPTH; k = k + 1)
      for (b = 0; b < ENTRY_BITS; b = b + 1)
        head[b] = head[b] | (read_select[(b / PART_BITS) * DEPTH + k] & entries[k*ENTRY_BITS + b]);
  end

  wire [1:0]   head_kind = head[KIND_LSB +: 2];
  wire [6:0]   head_flow = head[FLOW_LSB +: 7];
  wire [31:0]  head_seq = head[SEQ_LSB +: 32];
  wire [31:0]  head_pb = head[PB_LSB +: 32];
  wire [13:0]  head_length = head[LENGTH_LSB +: 14];
  wire [2:0]   head_code = head[CODE_LSB +: 3];
  wire [14:0]  head_first = head[FIRST_LSB +: 15];
  wire [1:0]   final_command = head[FINAL_LSB +: 2];
  wire [12:0]  head_first_length = head[FIRST_LENGTH_LSB +: 13];
  wire [12:0]  head_last_length = head[LAST_LENGTH_LSB +: 13];
  wire [31:0]  head_pb_base = head[BASE_LSB +: 32];
  wire         head_update = head[UPDATE_LSB];
  wire [31:0]  head_update_seq = head[UPDATE_SEQ_LSB +: 32];
  wire [207:0] head_frames = head[FRAMES_LSB +: 208];

  // Cut the placement at page boundaries
  wire        first_command = command_index == 2'd0;
  wire        last_command = command_index == final_command;
  wire [2:0]  page = head_first[14:12] + {1'b0, command_index};
  wire [51:0] frame = head_frames[page[1:0]*52 +: 52];
  wire [11:0] start = first_command ? head_first[11:0] : 12'd0;
  wire [12:0] length = first_command ? head_first_length : last_command ? head_last_length : 13'd4096;
  wire [31:0] pb_address = head_pb_base + {17'd0, page, start};

  // Form the outgoing word
  wire placing = head_kind == KIND_PLACE;
  wire [127:0] command_word = {KIND_PLACE, 10'd0, head_flow, length, pb_address, frame, start};
  wire [127:0] update_word = {KIND_UPDATE, 87'd0, head_flow, head_update_seq};
  wire [127:0] record_word = {head_kind, 38'd0, head_code, head_flow, head_length, head_pb, head_seq};
  wire [127:0] marker_word = {head_kind, 87'd0, head_flow, 32'd0};
  reg  [127:0] next_word;

  always @* begin
    if (placing)
      next_word = sending_update ? update_word : command_word;
    else if (head_kind[0])
      next_word = marker_word;
    else
      next_word = record_word;
  end

  wire head_valid = count != 3'd0;
  wire send = head_valid & (~cmd_valid | cmd_ready);
  wire final_word = ~placing | sending_update | (last_command & ~head_update);
  wire entry_sent = send & final_word;

  // Output register
  wire cmd_clk;

  ddp_clock_gate u_gate_cmd (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always @(posedge cmd_clk)
    cmd_data <= next_word;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else if (send)
      cmd_valid <= 1'b1;
    else if (cmd_ready)
      cmd_valid <= 1'b0;
  end

  // Step through the words of the head entry
  always @(posedge clk) begin
    if (!rst_n) begin
      command_index <= 2'd0;
      sending_update <= 1'b0;
    end else if (send) begin
      if (final_word) begin
        command_index <= 2'd0;
        sending_update <= 1'b0;
      end else if (last_command) begin
        sending_update <= 1'b1;
      end else begin
        command_index <= command_index + 2'd1;
      end
    end
  end

  // A credit is taken when a request enters S1 and comes back when its
  // entry has left. S1 to S5 never stall, so every request in flight must
  // already own an entry.
  assign has_room = credit != 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_select <= {SELECT_COPIES{4'b0001}};
      count <= 3'd0;
      credit <= DEPTH;
    end else begin
      if (write)
        write_pointer <= write_pointer + 2'd1;
      if (entry_sent)
        for (k = 0; k < SELECT_COPIES; k = k + 1)
          read_select[k*DEPTH +: DEPTH] <= {read_select[k*DEPTH +: DEPTH-1], read_select[k*DEPTH + DEPTH-1]};
      count <= count + {2'd0, write} - {2'd0, entry_sent};
      credit <= credit - {2'd0, reserve} + {2'd0, entry_sent};
    end
  end

endmodule
