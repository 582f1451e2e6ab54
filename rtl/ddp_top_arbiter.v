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

  wire [2:0] request;
  wire [2:0] pick;
  wire [2:0] choice;
  wire       to_port0;
  wire       to_port1;
  wire [2:0] grant;
  wire       transfer;
  wire       loading_next;

  assign request = {context_valid, port1_valid, port0_valid};

  // Pick round-robin after the last grant
  assign pick[0] = request[0] & (last_grant[2] | (last_grant[1] & ~request[2]) | (last_grant[0] & ~request[1] & ~request[2]));
  assign pick[1] = request[1] & (last_grant[0] | (last_grant[2] & ~request[0]) | (last_grant[1] & ~request[2] & ~request[0]));
  assign pick[2] = request[2] & (last_grant[1] | (last_grant[0] & ~request[1]) | (last_grant[2] & ~request[0] & ~request[1]));

  // A port whose overflow waits for this slice has its ready low until its
  // holding register here is taken, so it goes ahead of the other port. The
  // context hub keeps its round-robin turn, so it cannot be starved.
  assign to_port0 = pick[1] & port0_waiting & ~port1_waiting;
  assign to_port1 = pick[0] & port1_waiting & ~port0_waiting;
  assign choice = {pick[2], (pick[1] & ~to_port0) | to_port1, (pick[0] & ~to_port1) | to_port0};

  // Keep the grant of a waiting offer or a load
  assign grant = hold ? held_grant : choice;

  // Offer at most one word every two cycles
  assign req_valid = ~cooldown & (|(grant & request));
  assign transfer = req_valid & req_ready;

  assign port0_taken = transfer & grant[0];
  assign port1_taken = transfer & grant[1];
  assign context_taken = transfer & grant[2];

  assign loading_next = context_taken ? ~context_last : loading;

  always @(posedge clk) begin
    if (!rst_n) begin
      cooldown <= 1'b0;
      hold <= 1'b0;
      loading <= 1'b0;
      held_grant <= 3'b000;
      last_grant <= 3'b100;
    end else begin
      cooldown <= transfer;
      hold <= (req_valid & ~req_ready) | loading_next;
      loading <= loading_next;
      held_grant <= grant;
      if (transfer)
        last_grant <= grant;
    end
  end

  // Select the request word
  assign req_data[84:0] = ({85{grant[0]}} & port0_data) | ({85{grant[1]}} & port1_data) | ({85{grant[2]}} & context_data[84:0]);
  assign req_data[86:85] = ({2{grant[0] | grant[1]}} & SLICE) | ({2{grant[2]}} & context_data[86:85]);
  assign req_data[115:87] = {29{grant[2]}} & context_data[115:87];
  assign req_data[125:116] = 10'b0;
  assign req_data[127:126] = {2{grant[2]}} & context_data[117:116];

endmodule
