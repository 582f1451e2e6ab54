// Completion hold FIFO
module ddp_cmpl_hold (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         push,
  input  [89:0] push_word,
  output        room,
  input         grant,
  input         accept,
  output        head_valid,
  output [89:0] head_word,
  input         pop
);

  reg  [1:0]  count;
  reg  [2:0]  write_select;
  // The read select is kept in one copy for the head's valid and one for
  // each third of its word. A single copy fed the valid through the entries'
  // ahead counts and the word's 92 loads, and set the partition's worst path
  // into u_queue.exec_slot.
  (* keep *) reg  [2:0]  valid_select;
  (* keep *) reg  [8:0]  read_select;
  wire [2:0]  settled;
  reg  [1:0]  pending;
  wire [1:0]  pending_now;
  wire [269:0] word_flat;

  // Commands granted before a new entry and not yet seen accepted
  assign pending_now = pending - {1'b0, accept};

  always @(posedge clk) begin
    if (!rst_n)
      pending <= 2'd0;
    else
      pending <= pending_now + {1'b0, grant};
  end

  // Entries
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_entry
      wire       entry_clk;
      reg [89:0] word;
      reg [1:0]  ahead;

      ddp_clock_gate u_gate (
        .clk       (clk),
        .enable    (push & write_select[k]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_word;
      end

      // Count down one per accepted command of the slice
      always @(posedge clk) begin
        if (push & write_select[k])
          ahead <= pending_now;
        else if (accept & (ahead != 2'd0))
          ahead <= ahead - 2'd1;
      end

      assign word_flat[k*90 +: 90] = word;
      assign settled[k] = ahead == 2'd0;
    end
  endgenerate

  // Head of the FIFO
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : g_part
      wire [2:0] select = read_select[part*3 +: 3];

      assign head_word[part*30 +: 30] = ({30{select[0]}} & word_flat[part*30 +: 30])
                                      | ({30{select[1]}} & word_flat[90 + part*30 +: 30])
                                      | ({30{select[2]}} & word_flat[180 + part*30 +: 30]);
    end
  endgenerate

  assign head_valid = (count != 2'd0) & |(valid_select & settled);
  assign room = count != 2'd3;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_select <= 3'b001;
      valid_select <= 3'b001;
      read_select <= {3{3'b001}};
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_select <= {write_select[1:0], write_select[2]};
      if (pop) begin
        valid_select <= {valid_select[1:0], valid_select[2]};
        read_select <= {read_select[7:6], read_select[8], read_select[4:3], read_select[5], read_select[1:0], read_select[2]};
      end
    end
  end

endmodule
