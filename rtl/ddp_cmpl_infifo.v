// Command input FIFO
module ddp_cmpl_infifo (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          cmd_valid,
  input  [117:0] cmd_word,
  output reg     cmd_ready,
  output         head_valid,
  output [117:0] head_word,
  output         next_valid,
  output [117:0] next_word,
  input          pop,
  input          pop_next
);

  reg         in_valid;
  reg [117:0] in_word;
  wire        in_clk;
  reg  [1:0]  count;
  reg         write_select;
  reg         read_select;
  reg [117:0] entry0;
  reg [117:0] entry1;
  wire        entry0_clk;
  wire        entry1_clk;
  wire        fifo_empty;
  wire        fifo_full;
  wire [1:0]  entry_pops;
  wire        in_taken;
  wire        push;
  wire        in_stay;
  wire [2:0]  next_total;

  // Input register
  ddp_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (cmd_valid & cmd_ready),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always @(posedge in_clk) begin
    in_word <= cmd_word;
  end

  // The input register is the head while the FIFO is empty, which keeps the
  // path from the pins to dma_ at two cycles. The word behind the head can
  // leave in the same cycle, so that a record at the head does not cost its
  // slice the command offer behind it.
  assign fifo_empty = count == 2'd0;
  assign fifo_full = count == 2'd2;
  assign entry_pops = fifo_empty ? 2'd0 : {1'b0, pop} + {1'b0, pop_next & fifo_full};
  assign in_taken = fifo_empty ? pop : pop_next & ~fifo_full;
  assign push = in_valid & ~in_taken & ~fifo_full;
  assign in_stay = in_valid & ~in_taken & fifo_full;

  assign head_valid = in_valid | ~fifo_empty;
  assign head_word = fifo_empty ? in_word : (read_select ? entry1 : entry0);
  assign next_valid = fifo_full | (~fifo_empty & in_valid);
  assign next_word = fifo_full ? (read_select ? entry0 : entry1) : in_word;

  // FIFO entries
  ddp_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (in_valid & ~fifo_full & ~write_select),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  ddp_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (in_valid & ~fifo_full & write_select),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= in_word;
  end

  always @(posedge entry1_clk) begin
    entry1 <= in_word;
  end

  // Assume a transfer whenever ready is high, so the pin's valid is not
  // needed to compute the next ready.
  assign next_total = {1'b0, count} + {2'b0, in_valid} + {2'b0, cmd_ready} - {2'b0, pop} - {2'b0, pop_next};

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      count <= 2'd0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      in_valid <= (cmd_valid & cmd_ready) | in_stay;
      count <= count + {1'b0, push} - entry_pops;
      write_select <= write_select ^ push;
      read_select <= read_select ^ entry_pops[0];
      cmd_ready <= next_total < 3'd3;
    end
  end

endmodule
