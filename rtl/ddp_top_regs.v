// Configuration and status registers
module ddp_top_regs (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         request,
  input  [11:0] request_addr,
  input         request_write,
  input  [31:0] request_wdata,
  output        ack,
  output [31:0] response_rdata,
  output        response_error,
  input  [3:0]  exc_valid,
  input  [11:0] exc_code,
  input  [3:0]  slice_ecc_fix,
  input         cmpl_ecc_fix,
  input         cmpl_ecc_err,
  input         hub_busy,
  output [3:0]  slice_inj_arm,
  output [1:0]  slice_inj_group,
  output        slice_inj_double,
  output        cmpl_inj_arm,
  output [1:0]  cmpl_inj_slice,
  output        cmpl_inj_double
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h004;
  localparam [11:0] ADDR_ECC_INJECT = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_EXC_COUNT1 = 12'h010;
  localparam [11:0] ADDR_EXC_COUNT2 = 12'h014;
  localparam [11:0] ADDR_EXC_COUNT3 = 12'h018;
  localparam [11:0] ADDR_EXC_COUNT4 = 12'h01C;
  localparam [11:0] ADDR_EXC_COUNT5 = 12'h020;
  localparam [31:0] ID_VALUE = 32'h4444_5000;

  reg         ack_q;
  wire [31:0] rdata;
  wire        error;
  reg  [4:0]  inject;
  reg  [3:0]  slice_arm;
  reg         cmpl_arm;
  reg         corrected_seen;
  reg         uncorrectable_seen;
  reg  [3:0]  exc_valid_q;
  reg  [11:0] exc_code_q;
  reg         fix_q;
  reg         err_q;
  reg  [14:0] event_count;

  wire        request_synced;
  wire        perform;
  wire        refusal;
  wire        write;
  wire        read;
  wire [8:0]  select;
  wire        clear;
  wire        arm;
  wire [1:0]  status_clear;
  wire [31:0] read_data;
  wire [31:0] count1;
  wire [31:0] count2;
  wire [31:0] count3;
  wire [31:0] count4;
  wire [31:0] count5;
  wire        response_load;
  wire [32:0] response_next;

  ddp_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Perform a request once. A request seen during a reset is refused with
  // an acknowledge of its own, so the bridge reports what this side did, and
  // a request left over from before the reset is never performed after it.
  assign perform = request_synced & ~ack_q & rst_n;
  assign refusal = request_synced & ~ack_q & ~rst_n;
  assign write = perform & request_write;
  assign read = perform & ~request_write;

  always @(posedge clk) begin
    if (!rst_n)
      ack_q <= request_synced;
    else if (perform)
      ack_q <= 1'b1;
    else if (!request_synced)
      ack_q <= 1'b0;
  end

  // Decode the address
  assign select[0] = request_addr == ADDR_ID;
  assign select[1] = request_addr == ADDR_CONTROL;
  assign select[2] = request_addr == ADDR_ECC_INJECT;
  assign select[3] = request_addr == ADDR_STATUS;
  assign select[4] = request_addr == ADDR_EXC_COUNT1;
  assign select[5] = request_addr == ADDR_EXC_COUNT2;
  assign select[6] = request_addr == ADDR_EXC_COUNT3;
  assign select[7] = request_addr == ADDR_EXC_COUNT4;
  assign select[8] = request_addr == ADDR_EXC_COUNT5;

  assign clear = write & select[1] & request_wdata[0];
  assign arm = write & select[2] & request_wdata[8];
  assign status_clear = {2{write & select[3]}} & request_wdata[1:0];

  // Select the read data
  assign read_data = ({32{select[0]}} & ID_VALUE)
                   | ({32{select[2]}} & {27'd0, inject})
                   | ({32{select[3]}} & {28'd0, 1'b0, hub_busy, uncorrectable_seen, corrected_seen})
                   | ({32{select[4]}} & count1)
                   | ({32{select[5]}} & count2)
                   | ({32{select[6]}} & count3)
                   | ({32{select[7]}} & count4)
                   | ({32{select[8]}} & count5);

  // Hold the response in a gated bank, loaded as the acknowledge rises and
  // kept through a reset. Held by a multiplexer, each bit's loop ran through
  // the wire to the APB bridge and missed setup by 129.7 ps (run 10b).
  assign response_load = perform | refusal;
  assign response_next = {refusal | ~(|select), read ? read_data : 32'd0};

  ddp_top_bank #(.WIDTH(33)) u_response (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (response_load),
    .in_data (response_next),
    .data    ({error, rdata})
  );

  // Error injection
  always @(posedge clk) begin
    if (!rst_n) begin
      inject <= 5'd0;
      slice_arm <= 4'd0;
      cmpl_arm <= 1'b0;
    end else begin
      if (write & select[2])
        inject <= request_wdata[4:0];
      slice_arm[0] <= arm & (request_wdata[1:0] != 2'd3) & (request_wdata[3:2] == 2'd0);
      slice_arm[1] <= arm & (request_wdata[1:0] != 2'd3) & (request_wdata[3:2] == 2'd1);
      slice_arm[2] <= arm & (request_wdata[1:0] != 2'd3) & (request_wdata[3:2] == 2'd2);
      slice_arm[3] <= arm & (request_wdata[1:0] != 2'd3) & (request_wdata[3:2] == 2'd3);
      cmpl_arm <= arm & (request_wdata[1:0] == 2'd3);
    end
  end

  // Register the event inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      exc_valid_q <= 4'd0;
      exc_code_q <= 12'd0;
      fix_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      exc_valid_q <= exc_valid;
      exc_code_q <= exc_code;
      fix_q <= (|slice_ecc_fix) | cmpl_ecc_fix;
      err_q <= cmpl_ecc_err;
    end
  end

  // Count the exceptions of each code in one cycle
  genvar c;
  generate
    for (c = 1; c <= 5; c = c + 1) begin : g_event
      localparam [2:0] CODE = c;

      wire [3:0] hit;

      assign hit[0] = exc_valid_q[0] & (exc_code_q[2:0] == CODE);
      assign hit[1] = exc_valid_q[1] & (exc_code_q[5:3] == CODE);
      assign hit[2] = exc_valid_q[2] & (exc_code_q[8:6] == CODE);
      assign hit[3] = exc_valid_q[3] & (exc_code_q[11:9] == CODE);

      always @(posedge clk) begin
        if (!rst_n)
          event_count[3*(c-1) +: 3] <= 3'd0;
        else
          event_count[3*(c-1) +: 3] <= {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
      end
    end
  endgenerate

  // Exception counters
  ddp_top_counter u_count1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (event_count[2:0]),
    .count   (count1)
  );

  ddp_top_counter u_count2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (event_count[5:3]),
    .count   (count2)
  );

  ddp_top_counter u_count3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (event_count[8:6]),
    .count   (count3)
  );

  ddp_top_counter u_count4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (event_count[11:9]),
    .count   (count4)
  );

  ddp_top_counter u_count5 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear),
    .events  (event_count[14:12]),
    .count   (count5)
  );

  // Sticky status bits, where a new event wins over a clear
  always @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= 1'b0;
      uncorrectable_seen <= 1'b0;
    end else begin
      corrected_seen <= fix_q | (corrected_seen & ~status_clear[0]);
      uncorrectable_seen <= err_q | (|event_count[14:12]) | (uncorrectable_seen & ~status_clear[1]);
    end
  end

  assign ack = ack_q;
  assign response_rdata = rdata;
  assign response_error = error;
  assign slice_inj_arm = slice_arm;
  assign slice_inj_group = inject[1:0];
  assign slice_inj_double = inject[4];
  assign cmpl_inj_arm = cmpl_arm;
  assign cmpl_inj_slice = inject[3:2];
  assign cmpl_inj_double = inject[4];

  // Write data bits that no register takes
  wire unused_wdata = ^{request_wdata[31:9], request_wdata[7:5]};

endmodule
