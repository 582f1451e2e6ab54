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
  reg  [2:0]  read_select;
  reg  [1:0]  pending;
  wire [1:0]  pending_now;
  wire [5:0]  ahead_flat;
  wire [269:0] word_flat;
  wire [1:0]  head_ahead;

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
      assign ahead_flat[k*2 +: 2] = ahead;
    end
  endgenerate

  // Head of the FIFO
  assign head_word = ({90{read_select[0]}} & word_flat[89:0])
                   | ({90{read_select[1]}} & word_flat[179:90])
                   | ({90{read_select[2]}} & word_flat[269:180]);
  assign head_ahead = ({2{read_select[0]}} & ahead_flat[1:0])
                    | ({2{read_select[1]}} & ahead_flat[3:2])
                    | ({2{read_select[2]}} & ahead_flat[5:4]);
  assign head_valid = (count != 2'd0) & (head_ahead == 2'd0);
  assign room = count != 2'd3;

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_select <= 3'b001;
      read_select <= 3'b001;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_select <= {write_select[1:0], write_select[2]};
      if (pop)
        read_select <= {read_select[1:0], read_select[2]};
    end
  end

endmodule
