// Descriptor ingress port
module ddp_top_ingress_port (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ready_enable,
  input          dsc_valid,
  output         dsc_ready,
  input  [86:0]  dsc_data,
  output [3:0]   hold_valid,
  output [3:0]   hold_waiting,
  output [339:0] hold_data,
  input  [3:0]   hold_taken
);

  reg         ready;
  reg  [3:0]  valid;
  reg  [3:0]  second_valid;
  reg         overflow_valid;

  wire        accept;
  wire [3:0]  target;
  wire [3:0]  overflow_target;
  wire [3:0]  free;
  wire [3:0]  room;
  wire [3:0]  to_head;
  wire [3:0]  capture;
  wire [3:0]  move;
  wire [3:0]  enter;
  wire        spill;
  wire        overflow_next;
  wire [84:0] load_data;
  wire [86:0] overflow_data;
  wire [339:0] second_data;

  // Decode the target slice
  assign accept = dsc_valid & ready;
  assign target[0] = dsc_data[86:85] == 2'd0;
  assign target[1] = dsc_data[86:85] == 2'd1;
  assign target[2] = dsc_data[86:85] == 2'd2;
  assign target[3] = dsc_data[86:85] == 2'd3;
  assign overflow_target[0] = overflow_data[86:85] == 2'd0;
  assign overflow_target[1] = overflow_data[86:85] == 2'd1;
  assign overflow_target[2] = overflow_data[86:85] == 2'd2;
  assign overflow_target[3] = overflow_data[86:85] == 2'd3;

  // Each slice has a queue of two holding registers, the head that its
  // arbiter reads and a second behind it. With one, a slice that takes both
  // ports' descriptors for a while leaves the overflow waiting and the port's
  // other slices without work, and dma_ idles. An entry taken by its slice in
  // this cycle can be loaded again at the same edge.
  assign free = ~valid | hold_taken;
  assign room = ~second_valid | hold_taken;
  assign to_head = free & ~second_valid;

  assign capture = {4{accept}} & target & room;
  assign move = {4{overflow_valid}} & overflow_target & room;
  assign enter = capture | move;
  assign spill = accept & ~(|(target & room));
  assign overflow_next = overflow_valid ? ~(|move) : spill;

  // Ready never rises in a cycle where the overflow drains, so the pin and the
  // overflow never load a holding register at the same edge.
  assign load_data = overflow_valid ? overflow_data[84:0] : dsc_data[84:0];

  // Update the state flops
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      valid <= 4'b0;
      second_valid <= 4'b0;
      overflow_valid <= 1'b0;
    end else begin
      ready <= ~overflow_next & ready_enable;
      valid <= enter | second_valid | (valid & ~hold_taken);
      second_valid <= (enter & ~to_head) | (second_valid & ~hold_taken);
      overflow_valid <= overflow_next;
    end
  end

  // Holding registers
  // Each loads whenever it is free and the overflow whenever it is empty,
  // and the valid flops say which words are kept. Decoded from the pins,
  // the clock gate enables missed setup by up to 102 ps (run 10a). A head
  // that is free takes the second entry while that one is valid.
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_hold
      ddp_top_bank #(.WIDTH(85)) u_hold (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (free[s]),
        .in_data (second_valid[s] ? second_data[85*s +: 85] : load_data),
        .data    (hold_data[85*s +: 85])
      );

      ddp_top_bank #(.WIDTH(85)) u_second (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (room[s]),
        .in_data (load_data),
        .data    (second_data[85*s +: 85])
      );
    end
  endgenerate

  // Overflow register
  ddp_top_bank #(.WIDTH(87)) u_overflow (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (~overflow_valid),
    .in_data (dsc_data),
    .data    (overflow_data)
  );

  assign dsc_ready = ready;
  assign hold_valid = valid;
  assign hold_waiting = {4{overflow_valid}} & overflow_target;

endmodule
