// Context hub
module ddp_top_ctx_hub (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          word_valid,
  input  [2:0]   word_index,
  input  [117:0] word_data,
  output [3:0]   request_valid,
  output [117:0] request_data,
  output         request_last,
  input  [3:0]   request_taken,
  input  [3:0]   rsp_valid,
  output [3:0]   rsp_ready,
  input  [135:0] rsp_data,
  input          evt_valid,
  input  [8:0]   evt_handle,
  output         answer_valid,
  output [44:0]  answer_data
);

  localparam [1:0] TYPE_LOAD = 2'b01;
  localparam [1:0] TYPE_PAGE = 2'b10;
  localparam [1:0] TYPE_EVICT = 2'b11;

  reg          idle;
  reg          offer;
  reg          wait_rsp;
  reg          answer;
  reg          bad;
  reg  [4:0]   word_select;
  reg          slice_done;
  reg          marker_done;
  reg  [1:0]   status;
  reg  [31:0]  sequence_number;

  wire [50:0]  header;
  wire [103:0] page0;
  wire [103:0] page1;
  wire [103:0] page2;
  wire [103:0] page3;
  wire [1:0]   kind;
  wire [8:0]   handle;
  wire [3:0]   target;
  wire         complete;
  wire         refused;
  wire         taken;
  wire         last;
  wire [3:0]   arrived;
  wire         rsp_take;
  wire [33:0]  rsp_selected;
  wire         marker;
  wire         done;
  wire [4:0]   load_enable;
  wire [103:0] page_selected;
  wire [117:0] header_word;
  wire [117:0] page_word;

  assign kind = header[50:49];
  assign handle = header[8:0];
  assign target[0] = handle[8:7] == 2'd0;
  assign target[1] = handle[8:7] == 2'd1;
  assign target[2] = handle[8:7] == 2'd2;
  assign target[3] = handle[8:7] == 2'd3;

  // Collect the message words
  assign load_enable[0] = word_valid & (word_index == 3'd0);
  assign load_enable[1] = word_valid & (word_index == 3'd1);
  assign load_enable[2] = word_valid & (word_index == 3'd2);
  assign load_enable[3] = word_valid & (word_index == 3'd3);
  assign load_enable[4] = word_valid & (word_index == 3'd4);

  // Detect a complete message
  assign complete = load_enable[4] | (load_enable[0] & (word_data[117:116] != TYPE_LOAD));

  // Refuse a message that starts with a segment or a page word
  assign refused = load_enable[0] & ~word_data[116];

  // Offer the words in order
  assign taken = |request_taken;
  assign last = word_select[4] | (word_select[0] & (kind == TYPE_EVICT));

  // Take the answer of the target slice
  assign arrived = rsp_valid & target;
  assign rsp_take = wait_rsp & ~slice_done & (|arrived);
  assign rsp_selected = ({34{target[0]}} & rsp_data[33:0]) | ({34{target[1]}} & rsp_data[67:34]) | ({34{target[2]}} & rsp_data[101:68]) | ({34{target[3]}} & rsp_data[135:102]);

  // Wait for the evict marker
  assign marker = evt_valid & (evt_handle == handle) & (kind == TYPE_EVICT) & ~idle;
  assign done = (slice_done | rsp_take) & ((kind == TYPE_LOAD) | marker_done | marker);

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      offer <= 1'b0;
      wait_rsp <= 1'b0;
      answer <= 1'b0;
      bad <= 1'b0;
      word_select <= 5'b00001;
      slice_done <= 1'b0;
      marker_done <= 1'b0;
    end else begin
      if (idle & complete) begin
        idle <= 1'b0;
        bad <= refused;
        offer <= ~refused;
        answer <= refused;
        word_select <= 5'b00001;
        slice_done <= 1'b0;
        marker_done <= 1'b0;
      end else if (offer & taken) begin
        word_select <= {word_select[3:0], 1'b0};
        if (last) begin
          offer <= 1'b0;
          wait_rsp <= 1'b1;
        end
      end else if (wait_rsp) begin
        if (rsp_take)
          slice_done <= 1'b1;
        if (marker)
          marker_done <= 1'b1;
        if (done) begin
          wait_rsp <= 1'b0;
          answer <= 1'b1;
        end
      end else if (answer) begin
        answer <= 1'b0;
        idle <= 1'b1;
      end
    end
  end

  // Hold the response fields
  always @(posedge clk) begin
    if (rsp_take) begin
      status <= rsp_selected[33:32];
      sequence_number <= rsp_selected[31:0];
    end
  end

  // Message buffer
  ddp_top_bank #(.WIDTH(51)) u_header (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_enable[0]),
    .in_data ({word_data[117:116], word_data[71:32], word_data[8:0]}),
    .data    (header)
  );

  ddp_top_bank #(.WIDTH(104)) u_page0 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_enable[1]),
    .in_data ({word_data[115:64], word_data[51:0]}),
    .data    (page0)
  );

  ddp_top_bank #(.WIDTH(104)) u_page1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_enable[2]),
    .in_data ({word_data[115:64], word_data[51:0]}),
    .data    (page1)
  );

  ddp_top_bank #(.WIDTH(104)) u_page2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_enable[3]),
    .in_data ({word_data[115:64], word_data[51:0]}),
    .data    (page2)
  );

  ddp_top_bank #(.WIDTH(104)) u_page3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_enable[4]),
    .in_data ({word_data[115:64], word_data[51:0]}),
    .data    (page3)
  );

  // Form the request word
  assign header_word = {kind, 44'b0, header[48:9], 23'b0, header[8:0]};
  assign page_selected = ({104{word_select[1]}} & page0) | ({104{word_select[2]}} & page1) | ({104{word_select[3]}} & page2) | ({104{word_select[4]}} & page3);
  assign page_word = {TYPE_PAGE, page_selected[103:52], 12'b0, page_selected[51:0]};

  assign request_valid = {4{offer}} & target;
  assign request_data = word_select[0] ? header_word : page_word;
  assign request_last = last;

  assign rsp_ready = {4{wait_rsp & ~slice_done}} & target;

  // Answer: op, status, sequence number, handle
  assign answer_valid = answer;
  assign answer_data[44:43] = bad ? 2'b00 : kind;
  assign answer_data[42:41] = bad ? 2'd3 : status;
  assign answer_data[40:9] = bad ? 32'd0 : sequence_number;
  assign answer_data[8:0] = bad ? 9'd0 : handle;

endmodule
