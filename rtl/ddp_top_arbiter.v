// Slice request arbiter
module ddp_top_arbiter #(
  parameter [1:0] SLICE = 2'd0
) (
  input          clk,
  input          rst_n,
  input          port0_valid,
  input          port0_waiting,
  input  [84:0]  port0_data,
  output         port0_taken,
  input          port1_valid,
  input          port1_waiting,
  input  [84:0]  port1_data,
  output         port1_taken,
  input          context_valid,
  input  [117:0] context_data,
  input          context_last,
  output         context_taken,
  output         req_valid,
  input          req_ready,
  output [127:0] req_data
);

  reg        cooldown;
  reg        hold;
  reg        loading;
  reg  [2:0] held_grant;
  reg  [2:0] last_grant;
  reg  [2:0] passed;
  reg  [2:0] passed_twice;

  wire [2:0] request;
  wire [2:0] due;
  wire [2:0] aged;
  wire       aged_pair;
  wire [2:0] eligible;
  wire [2:0] pick;
  wire [2:0] choice;
  wire       to_port0;
  wire       to_port1;
  wire [2:0] grant;
  wire       transfer;
  wire       loading_next;
  wire       finish;

  assign request = {context_valid, port1_valid, port0_valid};

  // Narrow the choice to the oldest requests
  // A request passed over twice must go next. When two requests have been
  // passed over once, one of them must go next, or the other would reach three.
  assign due = request & passed_twice;
  assign aged = request & passed;
  assign aged_pair = (aged[0] & aged[1]) | (aged[0] & aged[2]) | (aged[1] & aged[2]);
  assign eligible = (|due) ? due : (aged_pair ? aged : request);

  // Pick round-robin after the last grant
  assign pick[0] = eligible[0] & (last_grant[2] | (last_grant[1] & ~eligible[2]) | (last_grant[0] & ~eligible[1] & ~eligible[2]));
  assign pick[1] = eligible[1] & (last_grant[0] | (last_grant[2] & ~eligible[0]) | (last_grant[1] & ~eligible[2] & ~eligible[0]));
  assign pick[2] = eligible[2] & (last_grant[1] | (last_grant[0] & ~eligible[1]) | (last_grant[2] & ~eligible[0] & ~eligible[1]));

  // A port whose overflow waits for this slice has its ready low, so it goes
  // ahead of the other port while the narrowing above allows it.
  assign to_port0 = pick[1] & port0_waiting & ~port1_waiting & eligible[0];
  assign to_port1 = pick[0] & port1_waiting & ~port0_waiting & eligible[1];
  assign choice = {pick[2], (pick[1] & ~to_port0) | to_port1, (pick[0] & ~to_port1) | to_port0};

  // Keep the grant of a waiting offer or a load
  assign grant = hold ? held_grant : choice;

  // Offer at most one word every two cycles
  // Valid looks at the requests rather than at the choice, which is the
  // shorter path. A fresh choice always names one of the requests.
  assign req_valid = ~cooldown & (hold ? |(held_grant & request) : |request);
  assign transfer = req_valid & req_ready;

  assign port0_taken = transfer & grant[0];
  assign port1_taken = transfer & grant[1];
  assign context_taken = transfer & grant[2];

  assign loading_next = context_taken ? ~context_last : loading;

  // A load counts as one grant, at its last word
  assign finish = transfer & ~loading_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 1'b0;
      hold <= 1'b0;
      loading <= 1'b0;
      held_grant <= 3'b000;
      last_grant <= 3'b100;
      passed <= 3'b000;
      passed_twice <= 3'b000;
    end else begin
      cooldown <= transfer;
      hold <= (req_valid & ~req_ready) | loading_next;
      loading <= loading_next;
      held_grant <= grant;
      if (transfer)
        last_grant <= grant;
      // Count the grants that pass each request over
      if (finish) begin
        passed <= request & ~grant;
        passed_twice <= request & ~grant & passed;
      end else begin
        passed <= request & passed;
        passed_twice <= request & passed_twice;
      end
    end
  end

  // Select the request word
  assign req_data[84:0] = ({85{grant[0]}} & port0_data) | ({85{grant[1]}} & port1_data) | ({85{grant[2]}} & context_data[84:0]);
  assign req_data[86:85] = ({2{grant[0] | grant[1]}} & SLICE) | ({2{grant[2]}} & context_data[86:85]);
  assign req_data[115:87] = {29{grant[2]}} & context_data[115:87];
  assign req_data[125:116] = 10'b0;
  assign req_data[127:126] = {2{grant[2]}} & context_data[117:116];

endmodule
