// Four-state reset testbench
`timescale 1ns/1ps

module ddp_reset_tb;

  // Clocks and resets
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;

  // clk alternates half periods of 416 and 417 ps, for 833 ps a cycle
  always begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  // pclk starts 3.3 ns late, so that its edges drift against clk
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // Ports
  reg          dsc0_valid = 1'b0;
  reg  [127:0] dsc0_data = '0;
  reg          dsc1_valid = 1'b0;
  reg  [127:0] dsc1_data = '0;
  reg          dma_ready = 1'b1;
  reg          cpl_ready = 1'b1;
  reg          ctx_req_valid = 1'b0;
  reg  [127:0] ctx_req_data = '0;
  reg          ctx_rsp_ready = 1'b1;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = '0;
  reg  [31:0]  apb_pwdata = '0;
  wire         dsc0_ready;
  wire         dsc1_ready;
  wire         dma_valid;
  wire [127:0] dma_data;
  wire         cpl_valid;
  wire [63:0]  cpl_data;
  wire         ctx_req_ready;
  wire         ctx_rsp_valid;
  wire [127:0] ctx_rsp_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [15:0]  scan_out;

  ddp_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .dsc0_valid    (dsc0_valid),
    .dsc0_ready    (dsc0_ready),
    .dsc0_data     (dsc0_data),
    .dsc1_valid    (dsc1_valid),
    .dsc1_ready    (dsc1_ready),
    .dsc1_data     (dsc1_data),
    .dma_valid     (dma_valid),
    .dma_ready     (dma_ready),
    .dma_data      (dma_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ctx_req_valid (ctx_req_valid),
    .ctx_req_ready (ctx_req_ready),
    .ctx_req_data  (ctx_req_data),
    .ctx_rsp_valid (ctx_rsp_valid),
    .ctx_rsp_ready (ctx_rsp_ready),
    .ctx_rsp_data  (ctx_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Phase lengths in cycles of their own clocks
  localparam integer CORE_RESET_CYCLES = 48;
  localparam integer APB_RESET_CYCLES = 8;
  localparam integer CLK_SETTLE = 8;
  localparam integer PCLK_SETTLE = 4;
  localparam integer READY_LIMIT = 12;
  localparam integer TRAFFIC_LIMIT = 3000;

  integer clk_cycle = 0;
  integer pclk_cycle = 0;
  integer clk_checked_reset = 0;
  integer clk_checked_after = 0;
  integer pclk_checked_reset = 0;
  integer pclk_checked_after = 0;
  integer unknowns = 0;
  integer errors = 0;
  bit core_released = 0;
  bit apb_released = 0;

  integer dsc0_count = 0;
  integer dsc1_count = 0;
  integer dma_count = 0;
  integer cpl_count = 0;
  integer ctx_req_count = 0;
  integer ctx_rsp_count = 0;
  integer apb_count = 0;
  integer data_unknowns = 0;

  // Count an unknown control output
  task automatic check_known(input string name, input string domain, input integer cycle, input logic value);
    if (value === 1'bx || value === 1'bz) begin
      if (unknowns < 20)
        $display("UNKNOWN %s = %b at %.3f ns, %s cycle %0d", name, value, $realtime, domain, cycle);
      unknowns = unknowns + 1;
    end
  endtask

  // Check clk outputs between edges, from the settle time of the reset on
  always @(negedge clk) begin
    clk_cycle = clk_cycle + 1;
    if (clk_cycle > CLK_SETTLE) begin
      check_known("dsc0_ready", "clk", clk_cycle, dsc0_ready);
      check_known("dsc1_ready", "clk", clk_cycle, dsc1_ready);
      check_known("dma_valid", "clk", clk_cycle, dma_valid);
      check_known("cpl_valid", "clk", clk_cycle, cpl_valid);
      check_known("ctx_req_ready", "clk", clk_cycle, ctx_req_ready);
      check_known("ctx_rsp_valid", "clk", clk_cycle, ctx_rsp_valid);
      if (core_released) begin
        clk_checked_after = clk_checked_after + 1;
      end else begin
        clk_checked_reset = clk_checked_reset + 1;
        if ({dsc0_ready, dsc1_ready, dma_valid, cpl_valid, ctx_req_ready, ctx_rsp_valid} !== 6'b0) begin
          $display("ERROR a ready or valid is not low in reset at %.3f ns", $realtime);
          errors = errors + 1;
        end
      end
    end
  end

  always @(negedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (pclk_cycle > PCLK_SETTLE) begin
      check_known("apb_pready", "pclk", pclk_cycle, apb_pready);
      check_known("apb_pslverr", "pclk", pclk_cycle, apb_pslverr);
      if (apb_released)
        pclk_checked_after = pclk_checked_after + 1;
      else
        pclk_checked_reset = pclk_checked_reset + 1;
    end
  end

  // Count transfers, and check the data that each one carries
  always @(posedge clk) begin
    if (dsc0_valid && dsc0_ready === 1'b1)
      dsc0_count = dsc0_count + 1;
    if (dsc1_valid && dsc1_ready === 1'b1)
      dsc1_count = dsc1_count + 1;
    if (ctx_req_valid && ctx_req_ready === 1'b1)
      ctx_req_count = ctx_req_count + 1;
    if (dma_valid === 1'b1 && dma_ready) begin
      dma_count = dma_count + 1;
      if ($isunknown(dma_data)) begin
        $display("UNKNOWN dma_data = %h at %.3f ns", dma_data, $realtime);
        data_unknowns = data_unknowns + 1;
      end
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      cpl_count = cpl_count + 1;
      if ($isunknown(cpl_data)) begin
        $display("UNKNOWN cpl_data = %h at %.3f ns", cpl_data, $realtime);
        data_unknowns = data_unknowns + 1;
      end
    end
    if (ctx_rsp_valid === 1'b1 && ctx_rsp_ready) begin
      ctx_rsp_count = ctx_rsp_count + 1;
      if ($isunknown(ctx_rsp_data)) begin
        $display("UNKNOWN ctx_rsp_data = %h at %.3f ns", ctx_rsp_data, $realtime);
        data_unknowns = data_unknowns + 1;
      end
    end
  end

  // Drivers change 100 ps after the edge, clear of the outputs' updates
  task automatic clk_step;
    @(posedge clk);
    #0.1;
  endtask

  task automatic wait_clk(input integer cycles);
    repeat (cycles) clk_step();
  endtask

  task automatic send_descriptor(input integer port, input [8:0] handle, input [31:0] sequence_number,
                                 input [13:0] length, input [31:0] buffer_address);
    logic [127:0] word;
    integer waited;
    word = '0;
    word[31:0] = sequence_number;
    word[63:32] = buffer_address;
    word[77:64] = length;
    word[86:78] = handle;
    if (port == 0) begin
      dsc0_data = word;
      dsc0_valid = 1'b1;
    end else begin
      dsc1_data = word;
      dsc1_valid = 1'b1;
    end
    waited = 0;
    forever begin
      @(posedge clk);
      if (port == 0 && dsc0_ready === 1'b1)
        break;
      if (port == 1 && dsc1_ready === 1'b1)
        break;
      waited = waited + 1;
      if (waited > TRAFFIC_LIMIT) begin
        $display("ERROR descriptor port %0d never ready", port);
        errors = errors + 1;
        break;
      end
    end
    #0.1;
    dsc0_valid = 1'b0;
    dsc1_valid = 1'b0;
  endtask

  task automatic send_context_word(input [127:0] word);
    integer waited;
    ctx_req_data = word;
    ctx_req_valid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (ctx_req_ready === 1'b1)
        break;
      waited = waited + 1;
      if (waited > TRAFFIC_LIMIT) begin
        $display("ERROR ctx_req never ready");
        errors = errors + 1;
        break;
      end
    end
    #0.1;
    ctx_req_valid = 1'b0;
  endtask

  task automatic wait_context_response(input integer previous);
    integer waited;
    waited = 0;
    while (ctx_rsp_count == previous && waited < TRAFFIC_LIMIT) begin
      clk_step();
      waited = waited + 1;
    end
    if (ctx_rsp_count == previous) begin
      $display("ERROR no context response");
      errors = errors + 1;
    end
  endtask

  task automatic load_flow(input [8:0] handle, input [31:0] base);
    logic [127:0] word;
    integer previous;
    previous = ctx_rsp_count;
    word = '0;
    word[127:126] = 2'b01;
    word[8:0] = handle;
    word[63:32] = base;
    word[71:64] = 8'hff;
    send_context_word(word);
    for (int k = 0; k < 4; k++) begin
      word = '0;
      word[127:126] = 2'b10;
      word[51:0] = 52'h40000 + 2 * k;
      word[115:64] = 52'h40000 + 2 * k + 1;
      send_context_word(word);
    end
    wait_context_response(previous);
  endtask

  task automatic evict_flow(input [8:0] handle);
    logic [127:0] word;
    integer previous;
    previous = ctx_rsp_count;
    word = '0;
    word[127:126] = 2'b11;
    word[8:0] = handle;
    send_context_word(word);
    wait_context_response(previous);
  endtask

  task automatic apb_access(input bit write, input [11:0] address, input [31:0] data);
    integer waited;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited = waited + 1;
      if (waited > 40) begin
        $display("ERROR APB access to %h never ended", address);
        errors = errors + 1;
        break;
      end
    end
    if (apb_pready === 1'b1) begin
      apb_count = apb_count + 1;
      $display("APB %s %h: prdata %h pslverr %b", write ? "write" : "read", address, apb_prdata, apb_pslverr);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Reset sequence, then a little traffic on every port
  integer waited;
  initial begin
    $display("Four-state run: every flop starts unknown, resets asserted at time 0");

    fork
      begin
        wait_clk(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        core_released = 1;
        $display("rst_n released at %.3f ns", $realtime);

        // Readies must rise within their limit after rst_n is sampled high
        waited = 0;
        while (!(dsc0_ready === 1'b1 && dsc1_ready === 1'b1 && ctx_req_ready === 1'b1) && waited < 4 * READY_LIMIT) begin
          clk_step();
          waited = waited + 1;
        end
        $display("port readies high %0d cycles after the release", waited);
        if (waited > READY_LIMIT) begin
          $display("ERROR readies took %0d cycles, the limit is %0d", waited, READY_LIMIT);
          errors = errors + 1;
        end
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_released = 1;
        $display("presetn released at %.3f ns", $realtime);
      end
    join

    $display("registers over APB");
    apb_access(0, 12'h000, 0);
    apb_access(0, 12'h00c, 0);
    apb_access(1, 12'h004, 32'h1);
    apb_access(0, 12'h100, 0);

    $display("descriptors of flows that are not resident");
    fork
      send_descriptor(0, 9'h005, 32'h1000, 14'd64, 32'h8000);
      send_descriptor(1, 9'h185, 32'h2000, 14'd128, 32'h9000);
    join

    $display("load, segment and evict of flow 0x005");
    load_flow(9'h005, 32'h1000_0000);
    send_descriptor(0, 9'h005, 32'h1000_0000, 14'd100, 32'h2000);
    send_descriptor(1, 9'h005, 32'h1000_0064, 14'd5000, 32'h3000);
    wait_clk(60);
    evict_flow(9'h005);

    $display("load and segment of flow 0x085 with stalls");
    load_flow(9'h085, 32'h0);
    dma_ready = 1'b0;
    cpl_ready = 1'b0;
    send_descriptor(0, 9'h085, 32'h0, 14'd9000, 32'h4000);
    wait_clk(20);
    dma_ready = 1'b1;
    cpl_ready = 1'b1;
    wait_clk(80);
    apb_access(0, 12'h010, 0);

    $display("transfers: dsc0 %0d, dsc1 %0d, ctx_req %0d, ctx_rsp %0d, dma %0d, cpl %0d, apb %0d",
             dsc0_count, dsc1_count, ctx_req_count, ctx_rsp_count, dma_count, cpl_count, apb_count);
    $display("checked clk outputs on %0d cycles in reset and %0d after", clk_checked_reset, clk_checked_after);
    $display("checked pclk outputs on %0d cycles in reset and %0d after", pclk_checked_reset, pclk_checked_after);

    // A run without traffic on every port proves nothing
    if (dsc0_count < 3 || dsc1_count < 2 || ctx_req_count < 11 || ctx_rsp_count < 3 ||
        dma_count < 4 || cpl_count < 4 || apb_count < 5) begin
      $display("ERROR some port carried less traffic than the run sends");
      errors = errors + 1;
    end
    if (unknowns > 0)
      $display("ERROR %0d unknown control output samples", unknowns);
    if (data_unknowns > 0)
      $display("ERROR %0d transfers carried unknown data", data_unknowns);

    if (unknowns == 0 && data_unknowns == 0 && errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("ERROR time limit reached");
    $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
