// Context port registers
module ddp_top_ctx_port (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          ready_enable,
  input          ctx_req_valid,
  output         ctx_req_ready,
  input  [127:0] ctx_req_data,
  output         ctx_rsp_valid,
  input          ctx_rsp_ready,
  output [127:0] ctx_rsp_data,
  output         word_valid,
  output [2:0]   word_index,
  output [117:0] word_data,
  input          answer_valid,
  input  [44:0]  answer_data,
  output         busy
);

  reg         ready;
  reg         active;
  reg         collecting;
  reg  [2:0]  index;
  reg         word_valid_q;
  reg  [2:0]  word_index_q;
  reg         rsp_valid;

  wire accept;
  wire last;
  wire leave;
  wire active_next;
  wire collecting_next;
  wire [44:0] rsp_data;

  // Find the last word of a message
  assign accept = ctx_req_valid & ready;
  assign last = (index == 3'd0) ? (ctx_req_data[127:126] != 2'b01) : (index == 3'd4);
  assign leave = rsp_valid & ctx_rsp_ready;

  // Hold ready low from the last word until the answer leaves
  assign active_next = (active | accept) & ~leave;
  assign collecting_next = accept ? ~last : collecting;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      active <= 1'b0;
      collecting <= 1'b0;
      index <= 3'd0;
      word_valid_q <= 1'b0;
      word_index_q <= 3'd0;
      rsp_valid <= 1'b0;
    end else begin
      ready <= (~active_next | collecting_next) & ready_enable;
      active <= active_next;
      collecting <= collecting_next;
      if (accept)
        index <= last ? 3'd0 : index + 3'd1;
      word_valid_q <= accept;
      word_index_q <= index;
      if (answer_valid)
        rsp_valid <= 1'b1;
      else if (leave)
        rsp_valid <= 1'b0;
    end
  end

  // Request word register
  ddp_top_bank #(.WIDTH(118)) u_word (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (accept),
    .in_data ({ctx_req_data[127:126], ctx_req_data[115:0]}),
    .data    (word_data)
  );

  // Response register
  ddp_top_bank #(.WIDTH(45)) u_rsp (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (answer_valid),
    .in_data (answer_data),
    .data    (rsp_data)
  );

  assign ctx_req_ready = ready;
  assign word_valid = word_valid_q;
  assign word_index = word_index_q;

  // Place the answer fields: op, status, sequence number, handle
  assign ctx_rsp_valid = rsp_valid;
  assign ctx_rsp_data = {rsp_data[44:43], 4'b0, rsp_data[42:41], 56'b0, rsp_data[40:9], 23'b0, rsp_data[8:0]};

  assign busy = active;

  // Bits [125:116] of a request word carry no field
  wire unused_request = ^ctx_req_data[125:116];

endmodule
