--- a/rtl/ddp_top_regs.v
+++ b/rtl/ddp_top_regs.v
@@ -44,6 +44,7 @@
   reg         cmpl_arm;
   reg         corrected_seen;
   reg         uncorrectable_seen;
+  reg         overflow_seen;
   reg  [3:0]  exc_valid_q;
   reg  [11:0] exc_code_q;
   reg         fix_q;
@@ -58,6 +59,7 @@
   wire        clear;
   wire        arm;
   wire [1:0]  status_clear;
+  wire        overflow_clear;
   wire [31:0] read_data;
   wire [31:0] count1;
   wire [31:0] count2;
@@ -104,11 +106,12 @@
   assign clear = write & select[1] & request_wdata[0];
   assign arm = write & select[2] & request_wdata[8];
   assign status_clear = {2{write & select[3]}} & request_wdata[1:0];
+  assign overflow_clear = write & select[3] & request_wdata[3];
 
   // Select the read data
   assign read_data = ({32{select[0]}} & ID_VALUE)
                    | ({32{select[2]}} & {27'd0, inject})
-                   | ({32{select[3]}} & {28'd0, 1'b0, hub_busy, uncorrectable_seen, corrected_seen})
+                   | ({32{select[3]}} & {28'd0, overflow_seen, hub_busy, uncorrectable_seen, corrected_seen})
                    | ({32{select[4]}} & count1)
                    | ({32{select[5]}} & count2)
                    | ({32{select[6]}} & count3)
@@ -230,9 +233,13 @@
     if (!rst_n) begin
       corrected_seen <= 1'b0;
       uncorrectable_seen <= 1'b0;
+      overflow_seen <= 1'b0;
     end else begin
       corrected_seen <= fix_q | (corrected_seen & ~status_clear[0]);
       uncorrectable_seen <= err_q | (|event_count[14:12]) | (uncorrectable_seen & ~status_clear[1]);
+
+      // Code 4 comes from the counter's own sum, whose decode A0 already has
+      overflow_seen <= (|event_count[11:9]) | (overflow_seen & ~overflow_clear);
     end
   end
 
--- a/tb/ddp_ref.sv
+++ b/tb/ddp_ref.sv
@@ -167,6 +167,8 @@
     bit fixed_may;
     bit failed_must;
     bit failed_may;
+    bit overflow_must;
+    bit overflow_may;
 
     function new(int holes_in = 4);
       holes = holes_in;
@@ -185,6 +187,8 @@
       fixed_may = 0;
       failed_must = 0;
       failed_may = 0;
+      overflow_must = 0;
+      overflow_may = 0;
     endfunction
 
     function model copy();
@@ -198,6 +202,8 @@
       twin.fixed_may = fixed_may;
       twin.failed_must = failed_must;
       twin.failed_may = failed_may;
+      twin.overflow_must = overflow_must;
+      twin.overflow_may = overflow_may;
       return twin;
     endfunction
 
@@ -216,6 +222,8 @@
       fixed_may = 0;
       failed_must = 0;
       failed_may = 0;
+      overflow_must = 0;
+      overflow_may = 0;
     endfunction
 
     function void arm(int group, int slice, bit double_error);
@@ -247,7 +255,11 @@
       foreach (exceptions[i]) exceptions[i] = 0;
     endfunction
 
-    function void clear_status(bit fixed, bit failed);
+    function void clear_status(bit fixed, bit failed, bit overflow = 0);
+      if (overflow) begin
+        overflow_must = 0;
+        overflow_may = 0;
+      end
       if (fixed) begin
         fixed_must = 0;
         fixed_may = 0;
@@ -260,8 +272,8 @@
 
     // Describe a STATUS mismatch, or return an empty string
     function string status_mismatch(bit [31:0] value);
-      if (value[31:2] != 0)
-        return $sformatf("STATUS reads %h, bits 31:2 must be 0 with the context hub idle", value);
+      if (value[31:4] != 0 || value[2])
+        return $sformatf("STATUS reads %h, bits 31:4 and 2 must be 0 with the context hub idle", value);
       if (fixed_must && !value[0])
         return "STATUS bit 0 clear after a corrected error was read";
       if (!fixed_may && value[0])
@@ -270,6 +282,10 @@
         return "STATUS bit 1 clear after an uncorrectable error was read";
       if (!failed_may && value[1])
         return "STATUS bit 1 set with no uncorrectable error read";
+      if (overflow_must && !value[3])
+        return "STATUS bit 3 clear after an interval list overflow";
+      if (!overflow_may && value[3])
+        return "STATUS bit 3 set with no interval list overflow";
       return "";
     endfunction
 
@@ -299,6 +315,8 @@
       exceptions[code] = exceptions[code] + 1;
       if (code == CODE_ECC)
         failed_may = 1;
+      if (code == CODE_FULL)
+        overflow_may = 1;
     endfunction
 
     // Process a segment in arrival order. A segment that closely follows the
--- a/tb/ddp_tb.sv
+++ b/tb/ddp_tb.sv
@@ -4338,6 +4338,367 @@
     evict_flow(waiting);
   endtask
 
+  // Hole-overflow bit
+  localparam int MEET_TRIALS = 48;
+  localparam int MEET_CLOSE = 40;
+
+  bit [8:0] probe_handle = 0;
+  longint probe_accepted = -1;
+  longint probe_offered = -1;
+
+  // Note when the probe is accepted and when its exception is offered
+  always @(posedge clk) begin
+    for (int port = 0; port < 2; port++) begin
+      if (dsc_valid[port] && dsc_ready[port] && dsc_data[port][86:78] == probe_handle && probe_accepted < 0)
+        probe_accepted = cycle;
+    end
+    if (cpl_valid && cpl_data[63:62] == KIND_EXCEPTION && cpl_data[40:32] == probe_handle && probe_offered < 0)
+      probe_offered = cycle;
+  end
+
+  function automatic bit [127:0] overflow_segment(int slice, int k);
+    return segment_at(handle_of(slice, FULL_INDEX), 21000 + 10 * (k % 90), 5);
+  endfunction
+
+  // Read bit 3 and hold the model to it
+  task automatic overflow_expect(bit expected, string text);
+    bit [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[3] != expected)
+      error($sformatf("%s: STATUS bit 3 reads %0d, expected %0d", text, data[3], expected));
+    reference.overflow_must = expected;
+    reference.overflow_may = expected;
+  endtask
+
+  task automatic overflow_write(bit [31:0] value);
+    reg_write(REG_STATUS, value);
+    reference.clear_status(0, 0, value[3]);
+  endtask
+
+  // Load a full flow and a plain flow in every slice
+  task automatic overflow_flows();
+    bit [8:0] handle;
+    /*verilator unroll_disable*/
+    for (int slice = 0; slice < 4; slice++) begin
+      handle = handle_of(slice, FULL_INDEX);
+      load_flow(handle, random_base());
+      for (int i = 0; i < reference.holes; i++)
+        send(slice % 2, segment_at(handle, 20000 + 2000 * i, 10));
+      load_flow(handle_of(slice, 0), random_base());
+      send(slice % 2, segment_at(handle_of(slice, 0), 0, 100));
+    end
+    wait_idle();
+    note("full and plain flows loaded in every slice");
+  endtask
+
+  task automatic overflow_set_hold();
+    bit [8:0] handle;
+    longint start;
+
+    // check that other codes leave the bit clear
+    note("exceptions of codes 1, 2, 3 and 5");
+    send(0, segment_at(handle_of(0, 0), 0, 10));
+    send(1, segment_at(handle_of(1, 0), 100, 0));
+    send(0, segment_at(handle_of(2, ABSENT_INDEX), 0, 10));
+    handle = handle_of(3, BROKEN_INDEX);
+    arm(GROUP_CONTEXT, 3, 1);
+    load_flow(handle, random_base());
+    send(1, segment_at(handle, 0, 10));
+    send(1, segment_at(handle_of(3, 0), 100, 200));
+    wait_idle();
+    overflow_expect(0, "after exceptions of other codes");
+    check_registers();
+
+    // set the bit from each slice and port alone
+    note("reports of each slice alone");
+    /*verilator unroll_disable*/
+    for (int slice = 0; slice < 4; slice++) begin
+      /*verilator unroll_disable*/
+      for (int port = 0; port < 2; port++) begin
+        send(port, overflow_segment(slice, 2 * slice + port));
+        wait_idle();
+        overflow_expect(1, $sformatf("report of slice %0d from port %0d", slice, port));
+        overflow_write(32'h8);
+        overflow_expect(0, $sformatf("clear after slice %0d from port %0d", slice, port));
+      end
+    end
+
+    // Offer reports of several slices so that some meet in one cycle. Slices
+    // 2 and 3 sit a transport register further away, so the near pair is
+    // sent from three cycles before the far pair to three cycles after.
+    note("reports of several slices together");
+    /*verilator unroll_disable*/
+    for (int lead = -3; lead <= 3; lead++) begin
+      if (lead == 0)
+        continue;
+      start = cycle + 4;
+      if (lead > 0) begin
+        send_at(0, overflow_segment(2, 10 + lead), start);
+        send_at(1, overflow_segment(3, 10 + lead), start);
+        send_at(0, overflow_segment(0, 20 + lead), start + lead);
+        send_at(1, overflow_segment(1, 20 + lead), start + lead);
+      end else begin
+        send_at(0, overflow_segment(0, 20 + lead), start);
+        send_at(1, overflow_segment(1, 20 + lead), start);
+        send_at(0, overflow_segment(2, 10 + lead), start - lead);
+        send_at(1, overflow_segment(3, 10 + lead), start - lead);
+      end
+      wait_idle();
+      overflow_expect(1, $sformatf("reports of four slices, lead %0d", lead));
+      overflow_write(32'h8);
+      overflow_expect(0, $sformatf("clear after four slices, lead %0d", lead));
+    end
+
+    // hold through reads, other writes and later reports
+    note("bit held");
+    send(0, overflow_segment(1, 30));
+    wait_idle();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++)
+      overflow_expect(1, "repeated read");
+    overflow_write(32'h0);
+    overflow_expect(1, "write of 0");
+    overflow_write(32'hFFFF_FFF7);
+    overflow_expect(1, "write of every other bit");
+    reg_write(REG_CONTROL, 32'h1);
+    overflow_expect(1, "counter clear");
+    send(1, segment_at(handle_of(0, ABSENT_INDEX), 0, 10));
+    send(0, overflow_segment(2, 31));
+    send(1, overflow_segment(3, 32));
+    wait_idle();
+    wait_cycles(2000);
+    overflow_expect(1, "later reports");
+    check_registers();
+
+    // clear it, then clear it again
+    note("bit cleared");
+    overflow_write(32'h8);
+    overflow_expect(0, "write of 1");
+    overflow_write(32'hFFFF_FFFF);
+    overflow_expect(0, "second write of 1");
+    check_registers();
+  endtask
+
+  // Move one report across a clear, a clk cycle further in each of the close
+  // trials and twelve cycles in the rest. The ports do not show the cycle of
+  // either, so every trial is held only to what its timing proves. A report
+  // whose exception was offered before the write began must be cleared, and
+  // one accepted after the write ended must stay set.
+  task automatic overflow_meet();
+    bit [31:0] data;
+    bit failed;
+    bit aborted;
+    int waits;
+    longint access_start;
+    longint access_end;
+    longint delay;
+    longint lag;
+    longint last_clear;
+    longint first_set;
+    int close_reports;
+    int early_reports;
+    int late_reports;
+    int set_count;
+    note("clears meeting reports");
+    probe_handle = handle_of(0, FULL_INDEX);
+    last_clear = -1000;
+    first_set = 1000;
+    close_reports = 0;
+    early_reports = 0;
+    late_reports = 0;
+    set_count = 0;
+    /*verilator unroll_disable*/
+    for (int trial = 0; trial < MEET_TRIALS; trial++) begin
+      // set the bit well before the clear
+      send(1, overflow_segment(1, trial));
+      wait_idle();
+      overflow_expect(1, "report before the clear");
+
+      // offer the probe and start the clear two pclk cycles later
+      @(posedge pclk);
+      probe_accepted = -1;
+      probe_offered = -1;
+      access_start = -1;
+      delay = trial < MEET_CLOSE ? 4 + trial : 44 + 12 * (trial - MEET_CLOSE);
+      send_at(0, overflow_segment(0, trial), cycle + delay);
+      fork
+        begin
+          wait (apb_psel);
+          access_start = cycle;
+        end
+      join_none
+      repeat (2) @(posedge pclk);
+      apb_access(1, REG_STATUS, 32'h8, data, failed, aborted, waits);
+      access_end = cycle;
+      if (failed)
+        error("clear of STATUS bit 3 ended with pslverr");
+      wait_idle();
+      reg_read(REG_STATUS, data);
+      reference.overflow_must = data[3];
+      reference.overflow_may = data[3];
+
+      // check the outcome against the bounds
+      lag = probe_accepted - access_start;
+      if (probe_accepted < 0 || probe_offered < 0)
+        error($sformatf("trial %0d: probe not accepted or its exception not seen", trial));
+      else if (probe_offered + 2 < access_start && data[3])
+        error($sformatf("trial %0d: bit 3 set, though the report left %0d cycles before the clear began", trial,
+                        access_start - probe_offered));
+      else if (probe_accepted > access_end + 2 && !data[3])
+        error($sformatf("trial %0d: bit 3 clear, though the report came %0d cycles after the clear ended", trial,
+                        probe_accepted - access_end));
+      if (probe_offered + 2 < access_start)
+        early_reports++;
+      else if (probe_accepted > access_end + 2)
+        late_reports++;
+      else
+        close_reports++;
+      if (data[3]) begin
+        set_count++;
+        if (lag < first_set)
+          first_set = lag;
+      end else if (lag > last_clear) begin
+        last_clear = lag;
+      end
+      note($sformatf("trial %0d: report accepted %0d and offered %0d cycles after the clear began, which took %0d, bit 3 %0d",
+                     trial, lag, probe_offered - access_start, access_end - access_start, data[3]));
+    end
+    probe_handle = 0;
+
+    // The outcome must change once, from clear to set, as the report moves
+    // later. A pclk edge falls at a different point of clk in each trial, so
+    // the change may wander by one cycle.
+    if (set_count == 0 || set_count == MEET_TRIALS)
+      error($sformatf("reports met no clear: %0d of %0d trials set", set_count, MEET_TRIALS));
+    if (last_clear > first_set + 1)
+      error($sformatf("bit 3 set at lag %0d but clear at lag %0d", first_set, last_clear));
+    if (early_reports == 0 || close_reports == 0 || late_reports == 0)
+      error($sformatf("reports before, during and after the clear: %0d, %0d and %0d", early_reports, close_reports,
+                      late_reports));
+    note($sformatf("%0d of %0d trials set, %0d before, %0d during and %0d after the clear, cleared up to lag %0d, set from lag %0d",
+                   set_count, MEET_TRIALS, early_reports, close_reports, late_reports, last_clear, first_set));
+    overflow_write(32'h8);
+    overflow_expect(0, "clear after the trials");
+  endtask
+
+  // Reset the core in the middle of reports, and use both sides in the first
+  // cycle after. The reset value of the bit is 0.
+  task automatic overflow_core_reset();
+    bit [31:0] data;
+    bit failed;
+    bit aborted;
+    int waits;
+    int tries;
+    note("core reset during reports");
+    send(0, overflow_segment(0, 40));
+    wait_idle();
+    overflow_expect(1, "before core reset");
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 30; k++) begin
+      send(0, overflow_segment(k % 4, 41 + k), 2);
+      send(1, overflow_segment((k + 1) % 4, 71 + k), 2);
+    end
+    wait_cycles(24);
+    #0.3ns;
+    core_reset_start();
+    wait_cycles(30);
+    #0.3ns;
+    core_reset_end();
+
+    // offer a descriptor and a read at once
+    note("core reset released");
+    send(0, overflow_segment(0, 1));
+    send(1, overflow_segment(1, 2));
+    apb_access(0, REG_STATUS, 0, data, failed, aborted, waits);
+    note($sformatf("STATUS read in the first pclk cycle after core reset: pslverr %b, data %h", failed, data));
+    if (failed && data != 0)
+      error($sformatf("refused read returned %h", data));
+    if (!failed && data[3])
+      error("STATUS bit 3 set in the first read after core reset");
+    tries = 0;
+    while (failed && tries < 10) begin
+      apb_access(0, REG_STATUS, 0, data, failed, aborted, waits);
+      tries++;
+    end
+    if (failed)
+      error("STATUS reads still refused after core reset");
+    else if (data[3])
+      error("STATUS bit 3 set after core reset");
+    wait_idle();
+    overflow_expect(0, "descriptors after core reset");
+    check_registers();
+
+    // set it again
+    overflow_flows();
+    send(1, overflow_segment(3, 3));
+    wait_idle();
+    overflow_expect(1, "report after core reset");
+    check_registers();
+  endtask
+
+  // Reset the bridge alone, with the bit set, during reports and during a
+  // clear. The registers keep their values.
+  task automatic overflow_apb_reset();
+    bit [31:0] data;
+    bit failed;
+    bit aborted;
+    int waits;
+    note("presetn during reports");
+    /*verilator unroll_disable*/
+    for (int k = 0; k < 40; k++)
+      send(k % 2, overflow_segment(k % 4, k), 2);
+    wait_cycles(20);
+    fork
+      pulse_apb_reset(0);
+    join_none
+    @(posedge presetn);
+    apb_access(0, REG_STATUS, 0, data, failed, aborted, waits);
+    if (failed || !data[3])
+      error($sformatf("first read after presetn: pslverr %b, STATUS %h", failed, data));
+    wait_idle();
+    overflow_expect(1, "after presetn");
+
+    // The bridge has started the clear, so the clk side performs it in full.
+    note("presetn during a clear");
+    fork
+      pulse_apb_reset(1);
+    join_none
+    apb_access(1, REG_STATUS, 32'h8, data, failed, aborted, waits);
+    if (!aborted)
+      error("the clear was not cut by presetn");
+    @(posedge presetn);
+    apb_access(0, REG_STATUS, 0, data, failed, aborted, waits);
+    if (failed || data[3])
+      error($sformatf("first read after a clear cut by presetn: pslverr %b, STATUS %h", failed, data));
+    reference.clear_status(0, 0, 1);
+    overflow_expect(0, "after a clear cut by presetn");
+
+    // clear in the first cycle after presetn
+    note("clear in the first cycle after presetn");
+    send(1, overflow_segment(2, 50));
+    wait_idle();
+    overflow_expect(1, "report before presetn");
+    repeat (3) @(posedge pclk);
+    fork
+      pulse_apb_reset(0);
+    join_none
+    @(posedge presetn);
+    apb_access(1, REG_STATUS, 32'h8, data, failed, aborted, waits);
+    if (failed)
+      error("clear in the first pclk cycle after presetn ended with pslverr");
+    reference.clear_status(0, 0, 1);
+    overflow_expect(0, "clear in the first cycle after presetn");
+    check_registers();
+  endtask
+
+  task automatic run_overflow();
+    overflow_flows();
+    overflow_set_hold();
+    overflow_meet();
+    overflow_apb_reset();
+    overflow_core_reset();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -4483,6 +4844,7 @@
         "stalls": run_stalls();
         "core_reset": run_core_reset();
         "apb_reset": run_apb_reset();
+        "overflow": run_overflow();
         "evict": run_evict();
         "ecc": run_ecc();
         "exceptions": run_exceptions();
--- a/design.json
+++ b/design.json
@@ -56,6 +56,7 @@
       "+test=stalls",
       "+test=core_reset,apb_core_reset,short_reset",
       "+test=apb_reset",
+      "+test=overflow",
       "+test=evict",
       "+test=ecc",
       "+test=exceptions",
