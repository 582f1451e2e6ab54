// Exception counter
module ddp_top_counter (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         clear,
  input  [2:0]  events,
  output [31:0] count
);

  reg  [31:0] value;

  wire [3:0]  low_sum;
  wire [7:0]  part0_inc;
  wire [6:0]  part1_inc;
  wire [6:0]  part2_inc;
  wire [6:0]  part3_inc;
  wire [3:0]  carry;
  wire [31:0] sum;
  wire        count_clk;

  // Add the events to the low bits
  assign low_sum = {1'b0, value[2:0]} + {1'b0, events};

  // Increment the upper bits by carry select. Synthesis turns a plain 32-bit
  // add into a ripple chain of half adders, which misses the clock by far.
  assign part0_inc = value[10:3] + 8'd1;
  assign part1_inc = value[17:11] + 7'd1;
  assign part2_inc = value[24:18] + 7'd1;
  assign part3_inc = value[31:25] + 7'd1;

  assign carry[0] = low_sum[3];
  assign carry[1] = carry[0] & (&value[10:3]);
  assign carry[2] = carry[1] & (&value[17:11]);
  assign carry[3] = carry[2] & (&value[24:18]);

  assign sum[2:0] = low_sum[2:0];
  assign sum[10:3] = carry[0] ? part0_inc : value[10:3];
  assign sum[17:11] = carry[1] ? part1_inc : value[17:11];
  assign sum[24:18] = carry[2] ? part2_inc : value[24:18];
  assign sum[31:25] = carry[3] ? part3_inc : value[31:25];

  // Keep the gate open in reset so that the counter clears
  ddp_clock_gate u_gate (
    .clk       (clk),
    .enable    ((|events) | clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // A clear in the cycle of new events leaves their number
  always @(posedge count_clk) begin
    if (!rst_n)
      value <= 32'd0;
    else if (clear)
      value <= {29'd0, events};
    else
      value <= sum;
  end

  assign count = value;

endmodule
