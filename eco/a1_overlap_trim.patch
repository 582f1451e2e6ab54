--- a/rtl/ddp_slice.v
+++ b/rtl/ddp_slice.v
@@ -540,6 +540,8 @@
   wire                 merge_in_order;
   wire                 merge_overlap;
   wire                 merge_full;
+  wire [14:0]          merge_start;
+  wire                 merge_window_used;
 
   ddp_slice_merge #(
     .HOLES (HOLES)
@@ -554,7 +556,9 @@
     .list_out      (merge_output),
     .in_order      (merge_in_order),
     .overlap       (merge_overlap),
-    .full          (merge_full)
+    .full          (merge_full),
+    .start         (merge_start),
+    .window_used   (merge_window_used)
   );
 
   // Check the page valid mask
@@ -565,6 +569,10 @@
   wire       page_invalid = |(pages_touched & ~s4_mask);
   wire [3:0] banks_touched;
 
+  // Commands count from the first placed byte, while the page checks of a
+  // trimmed segment keep its dropped pages
+  wire [1:0] placed_final = last_page[1:0] - merge_start[13:12];
+
   // Resolve the exception code in priority order
   wire       uncorrectable = s4_error | merge_input_failed;
   wire [2:0] early_code = ~s4_resident ? 3'd1
@@ -618,6 +626,7 @@
 
   reg  [2:0]   s5_code;
   reg          s5_in_order;
+  reg          s5_window_used;
   reg  [3:0]   s5_touched;
   reg  [14:0]  s5_first;
   reg  [11:0]  s5_last;
@@ -638,12 +647,16 @@
     s5_code <= early_code;
     s5_in_order <= merge_in_order;
     s5_touched <= banks_touched;
-    s5_first <= s4_first;
+    s5_first <= merge_start;
     s5_last <= s4_last[11:0];
-    s5_final <= final_command;
+    s5_final <= placed_final;
     s5_page <= page_rdata;
   end
 
+  // Loaded in every cycle, and read only in the S5 cycle that follows a merge
+  always @(posedge clk)
+    s5_window_used <= merge_window_used;
+
   // Forwarding registers, advanced once per slot
   wire entry0_clk;
   wire entry1_clk;
@@ -713,11 +726,15 @@
   wire s5_placed = s5_segment & (s5_code == 3'd0);
   wire s5_refused = s5_segment & (s5_code != 3'd0);
   wire page_error = |(page_failed & s5_touched);
-  wire cancel = s5_placed & page_error;
+
+  // A trimmed segment that ends below rcv_nxt lies wholly inside received
+  // data. It takes code 3 and is cancelled like a bad page entry.
+  wire covered = s5_window_used | (s4_last < s5_first);
+  wire cancel = s5_placed & (page_error | covered);
   wire s5_exception = s5_refused | cancel;
-  wire [2:0] final_code = s5_refused ? s5_code : 3'd5;
-  wire s5_update = s5_placed & s5_in_order & ~page_error;
-  wire page_fix_seen = s5_placed & (|(page_fixed & s5_touched));
+  wire [2:0] final_code = s5_refused ? s5_code : covered ? 3'd3 : 3'd5;
+  wire s5_update = s5_placed & s5_in_order & ~page_error & ~covered;
+  wire page_fix_seen = s5_placed & ~covered & (|(page_fixed & s5_touched));
 
   // Lengths of the first and the last command
   wire [12:0] single_length = {1'b0, s5_last[11:0]} - {1'b0, s5_first[11:0]} + 13'd1;
--- a/rtl/ddp_slice_merge.v
+++ b/rtl/ddp_slice_merge.v
@@ -12,7 +12,9 @@
   output [16+31*HOLES-1:0] list_out,
   output                   in_order,
   output                   overlap,
-  output                   full
+  output                   full,
+  output [14:0]            start,
+  output                   window_used
 );
 
   localparam LIST_BITS = 16 + 31 * HOLES;
@@ -105,10 +107,18 @@
   wire [HOLES-1:0] head = joined & starts_by_first;
   wire [HOLES-1:0] free = ~slot_valid;
 
-  assign in_order = at_rcv_nxt;
-  assign overlap = below | (|holding);
+  // A segment that starts below rcv_nxt is trimmed to start there and
+  // merges as in-order data. One that ends below rcv_nxt is refused one
+  // cycle later, from flops, because the merge cycle has no room for
+  // another comparator.
+  assign in_order = at_rcv_nxt | below;
+  assign overlap = |holding;
   assign full = ~in_order & ~(|joined) & ~(|free);
 
+  // First placed byte
+  assign start = in_order ? rcv_nxt[14:0] : seg_first;
+  assign window_used = rcv_nxt[15];
+
   // Keep the lowest joined slot, else the lowest free one
   wire [HOLES-1:0] joined_lowest = joined & (~joined + 1'b1);
   wire [HOLES-1:0] free_lowest = free & (~free + 1'b1);
@@ -146,7 +156,10 @@
   generate
     for (i = 0; i < HOLES; i = i + 1) begin : g_update
       localparam LSB = 16 + 31 * i;
-      wire take = ~in_order & written[i];
+      // The bounds follow the exact match only. A trimmed segment frees
+      // every slot that they would land in, which keeps the later select
+      // off the slowest path of the merge.
+      wire take = ~at_rcv_nxt & written[i];
 
       assign list_out[LSB] = in_order ? (slot_valid[i] & ~starts_by_end[i]) : (target[i] | (slot_valid[i] & ~joined[i]));
       assign list_out[LSB+1 +: 15] = take ? interval_first : slot_first[15*i +: 15];
--- a/tb/ddp_ref.sv
+++ b/tb/ddp_ref.sv
@@ -310,6 +310,7 @@
       outcome_t result;
       bit [31:0] offset;
       int first;
+      int start;
       int last;
       int first_page;
       int last_page;
@@ -368,11 +369,15 @@
         end
       end
 
-      // check for overlap
+      // Trim the bytes below rcv_nxt, unless nothing is left
+      start = first;
       if (first < int'(state.rcv_nxt)) begin
-        result.code = CODE_OVERLAP;
-        count(result.code);
-        return result;
+        if (last < int'(state.rcv_nxt)) begin
+          result.code = CODE_OVERLAP;
+          count(result.code);
+          return result;
+        end
+        start = int'(state.rcv_nxt);
       end
       for (int i = 0; i < holes; i++) begin
         if (state.slot_valid[i] && int'(state.slot_first[i]) <= first && first <= int'(state.slot_last[i])) begin
@@ -383,7 +388,7 @@
       end
 
       // merge the interval
-      if (first == int'(state.rcv_nxt)) begin
+      if (start == int'(state.rcv_nxt)) begin
         next = 16'(last + 1);
         for (int i = 0; i < holes; i++) begin
           if (state.slot_valid[i] && int'(state.slot_first[i]) <= last + 1 && last + 1 <= int'(state.slot_last[i]) + 1)
@@ -443,12 +448,13 @@
           fixed_must = 1;
       end
 
-      // split at page boundaries
-      for (int p = first_page; p <= last_page; p++) begin
+      // Split at page boundaries. Page checks above cover the whole
+      // segment, and the commands start at the first byte kept.
+      for (int p = start / PAGE_BYTES; p <= last_page; p++) begin
         int command_first;
         int command_last;
         bit [63:0] host;
-        command_first = (p * PAGE_BYTES > first) ? p * PAGE_BYTES : first;
+        command_first = (p * PAGE_BYTES > start) ? p * PAGE_BYTES : start;
         command_last = (p * PAGE_BYTES + PAGE_BYTES - 1 < last) ? p * PAGE_BYTES + PAGE_BYTES - 1 : last;
         host = {state.frame[p], 12'(command_first % PAGE_BYTES)};
         result.command[result.count] = command_word(host, s.pb + 32'(command_first - first),
--- a/tb/ddp_tb.sv
+++ b/tb/ddp_tb.sv
@@ -4490,12 +4490,367 @@
         "test_mode": run_test_mode();
         "apb_core_reset": run_apb_core_reset();
         "short_reset": run_short_reset();
+        "trim": run_trim();
         default: error({"unknown test ", tests[part]});
       endcase
     end
     finish_run();
   end
 
+  // Overlap trim. The directed cases also hold the model to hand-counted
+  // commands and rcv_nxt, so that the model and the RTL cannot agree on a
+  // wrong trim.
+  int trim_commands;
+  int trim_before;
+  bit trim_stop;
+  bit trim_running;
+  int trim_cursor [FLOWS];
+
+  // Send a segment and count the commands of the bytes it keeps, from
+  // kept_first to its end. A kept_first below 0 marks a refused segment.
+  task automatic trim_send(int port, bit [8:0] handle, int first, int length, int kept_first, bit forwarded = 0);
+    send(port, segment_at(handle, first, length), 2, forwarded);
+    if (kept_first >= 0)
+      trim_commands += (first + length - 1) / PAGE_BYTES - kept_first / PAGE_BYTES + 1;
+  endtask
+
+  task automatic trim_start(bit [8:0] handle);
+    load_flow(handle, random_base());
+    trim_commands = 0;
+    trim_before = book[handle].commands_seen;
+  endtask
+
+  task automatic trim_expect(bit [8:0] handle, int rcv_nxt, string text);
+    int commands;
+    wait_idle();
+    commands = book[handle].commands_seen - trim_before;
+    if (commands != trim_commands)
+      flow_error(handle, $sformatf("%s: %0d commands, expected %0d", text, commands, trim_commands));
+    if (int'(reference.flow[handle].rcv_nxt) != rcv_nxt)
+      flow_error(handle, $sformatf("%s: model rcv_nxt %0d, expected %0d", text, reference.flow[handle].rcv_nxt, rcv_nxt));
+    if (book[handle].released.size() == 0 || book[handle].released[$] != flow_base[handle] + 32'(rcv_nxt))
+      flow_error(handle, $sformatf("%s: last release is not base + %0d", text, rcv_nxt));
+    note($sformatf("flow %0d.%0d: %s", handle[8:7], handle[6:0], text));
+  endtask
+
+  // Trims at page bounds, into and over slots, from offset 0 and up to the
+  // end of the window
+  task automatic trim_cases(int slice);
+    bit [8:0] handle;
+    int port;
+    port = slice % 2;
+
+    // one byte, three pages, a page start, one byte kept, none kept
+    handle = handle_of(slice, 80);
+    trim_start(handle);
+    trim_send(port, handle, 0, 5000, 0);
+    trim_send(port, handle, 4999, 101, 5000);
+    trim_send(port, handle, 3300, 9000, 5100);
+    trim_send(port, handle, 12300, 4084, 12300);
+    trim_send(port, handle, 16000, 1000, 16384);
+    trim_send(port, handle, 16500, 501, 17000);
+    trim_send(port, handle, 16001, 1000, -1);
+    trim_send(port, handle, 0, 100, -1);
+    trim_expect(handle, 17001, "trims at page bounds");
+
+    // into a slot, then over one
+    trim_send(port, handle, 17500, 100, 17500);
+    trim_send(port, handle, 18000, 100, 18000);
+    trim_send(port, handle, 16990, 560, 17001);
+    trim_send(port, handle, 17590, 611, 17600);
+    trim_expect(handle, 18201, "trims into and over slots");
+    evict_flow(handle);
+
+    // From offset 0, beside a slot that ends at the window end, then
+    // every trim up to the end of the window
+    handle = handle_of(slice, 81);
+    trim_start(handle);
+    trim_send(port, handle, 0, 100, 0);
+    trim_send(port, handle, 32700, 68, 32700);
+    trim_send(port, handle, 300, 100, 300);
+    trim_send(port, handle, 0, 351, 100);
+    trim_send(port, handle, 32600, 100, 32600);
+    trim_send(port, handle, 300, 8700, 400);
+    trim_send(port, handle, 8900, 9100, 9000);
+    trim_send(port, handle, 17900, 9100, 18000);
+    trim_send(port, handle, 26900, 5700, 27000);
+    trim_send(port, handle, 32000, 768, -1);
+    trim_send(port, handle, 32767, 1, -1);
+    trim_expect(handle, 32768, "trims up to the end of the window");
+    evict_flow(handle);
+
+    // from offset 0 into a slot that ends at the window end
+    handle = handle_of(slice, 82);
+    trim_start(handle);
+    trim_send(port, handle, 0, 100, 0);
+    trim_send(port, handle, 5000, 9216, 5000);
+    trim_send(port, handle, 14216, 9216, 14216);
+    trim_send(port, handle, 23432, 9216, 23432);
+    trim_send(port, handle, 32648, 120, 32648);
+    trim_send(port, handle, 0, 5000, 100);
+    trim_expect(handle, 32768, "trim from offset 0 into the last slot");
+    evict_flow(handle);
+
+    // four pages kept
+    handle = handle_of(slice, 83);
+    trim_start(handle);
+    trim_send(port, handle, 0, 4095, 0);
+    trim_send(port, handle, 4000, 9215, 4095);
+    trim_expect(handle, 13215, "trim that keeps four pages");
+    evict_flow(handle);
+  endtask
+
+  // Segments two cycles apart, so that each trim compares against the list
+  // forwarded from the merge before it. The refused one in the middle is
+  // skipped by the next segment.
+  task automatic trim_back_to_back(int slice);
+    bit [8:0] handle;
+    int port;
+    port = 1 - slice % 2;
+    handle = handle_of(slice, 84);
+    trim_start(handle);
+    wait_idle();
+    trim_send(port, handle, 0, 1000, 0);
+    trim_send(port, handle, 500, 1500, 1000);
+    trim_send(port, handle, 1500, 1500, 2000);
+    trim_send(port, handle, 100, 1900, -1);
+    trim_send(port, handle, 3000, 500, 3000);
+    trim_send(port, handle, 3200, 800, 3500);
+    trim_send(port, handle, 4500, 100, 4500);
+    trim_send(port, handle, 3900, 200, 4000);
+    trim_send(port, handle, 4050, 500, 4100);
+    trim_expect(handle, 4600, "trims against forwarded lists");
+    evict_flow(handle);
+  endtask
+
+  // Releases around trims while cpl_ is held. The refused trim splits them
+  // into two runs, and the evict closes the second run.
+  task automatic trim_records(int slice);
+    bit [8:0] handle;
+    int port;
+    int releases;
+    port = slice % 2;
+    handle = handle_of(slice, 85);
+    trim_start(handle);
+    releases = book[handle].releases;
+    set_ready(READY_CPL, READY_LOW);
+    set_ready(READY_DMA, READY_RANDOM, 60);
+    trim_send(port, handle, 0, 1000, 0);
+    trim_send(port, handle, 900, 1100, 1000);
+    trim_send(port, handle, 0, 50, -1);
+    trim_send(port, handle, 1500, 1000, 2000);
+    trim_send(port, handle, 2400, 600, 2500);
+
+    // The evict goes in once the slice holds the segments, because the
+    // order of a request and a segment still waiting in the top is free.
+    wait_sent(port);
+    wait_cycles(20);
+    evict_flow(handle, 0);
+    wait_cycles(60);
+    set_ready(READY_CPL, READY_ALWAYS);
+    set_ready(READY_DMA, READY_ALWAYS);
+    wait_free(handle);
+    trim_expect(handle, 3000, "releases around a refused trim, closed by an evict");
+    if (book[handle].releases - releases < 2)
+      flow_error(handle, $sformatf("%0d release records around an exception", book[handle].releases - releases));
+  endtask
+
+  // A trim that reads an uncorrectable list, one that takes the forwarded
+  // list in place of the damaged word, and the page entries of dropped
+  // bytes, which count for STATUS bit 0
+  task automatic trim_errors(int slice);
+    bit [8:0] handle;
+    int port;
+    port = slice % 2;
+
+    // uncorrectable list read by the trim
+    handle = handle_of(slice, 86);
+    trim_start(handle);
+    arm(GROUP_INTERVAL, slice, 1);
+    trim_send(port, handle, 0, 1000, 0);
+    wait_idle();
+    trim_send(port, handle, 500, 1000, -1);
+    trim_send(port, handle, 1000, 100, -1);
+    trim_expect(handle, 1000, "trim on an uncorrectable list");
+    evict_flow(handle);
+
+    // the trim two cycles behind takes the forwarded list and stores a
+    // clean word
+    handle = handle_of(slice, 87);
+    trim_start(handle);
+    arm(GROUP_INTERVAL, slice, 1);
+    trim_send(port, handle, 0, 1000, 0);
+    trim_send(port, handle, 500, 1000, 1000, 1);
+    wait_idle();
+    trim_send(port, handle, 1200, 1000, 1500);
+    trim_expect(handle, 2200, "trim on a forwarded list over a damaged word");
+    evict_flow(handle);
+
+    // pages 0 and 1 have a corrected error, page 2 none
+    handle = handle_of(slice, 88);
+    arm(GROUP_PAGE, slice, 0);
+    trim_start(handle);
+    trim_send(port, handle, 0, 9000, 0);
+    status_round($sformatf("slice %0d: corrected page entries before a trim", slice));
+    trim_send(port, handle, 4000, 6000, 9000);
+    trim_expect(handle, 10000, "trim whose dropped pages hold corrected entries");
+    status_round($sformatf("slice %0d: corrected page entries of dropped bytes", slice));
+    evict_flow(handle);
+  endtask
+
+  // Load the flows of the random retransmissions, four for each slice and
+  // port
+  task automatic trim_load();
+    bit [8:0] handle;
+    /*verilator unroll_disable*/
+    for (int slice = 0; slice < 4; slice++) begin
+      /*verilator unroll_disable*/
+      for (int k = 0; k < 8; k++) begin
+        handle = handle_of(slice, 90 + k);
+        load_flow(handle, random_base());
+        trim_cursor[handle] = 0;
+      end
+    end
+  endtask
+
+  // Random retransmissions. Most segments start a little below the highest
+  // byte sent to the flow, some lie wholly below it, some skip ahead and
+  // leave a gap, and some cover a long stretch with its gaps.
+  task automatic trim_traffic(int count);
+    bit [8:0] handle;
+    int port;
+    int first;
+    int length;
+    int cursor;
+    int pick;
+    int sent;
+    int below;
+    trim_running = 1;
+    sent = 0;
+    below = 0;
+    while (sent < count && !trim_stop) begin
+      /*verilator unroll_disable*/
+      for (port = 0; port < 2; port++) begin
+        if (dsc_items[port].size() >= 4)
+          continue;
+        handle = handle_of(random_below(4), 90 + 2 * random_below(4) + port);
+        cursor = trim_cursor[handle];
+        pick = random_below(100);
+        if (cursor > WINDOW_BYTES - 200) begin
+          first = random_range(WINDOW_BYTES - 12000, WINDOW_BYTES - 1);
+          length = random_range(1, 3000);
+        end else if (pick < 55 || cursor == 0) begin
+          first = cursor - random_below((cursor < 400 ? cursor : 400) + 1);
+          length = random_range(1, 1500);
+        end else if (pick < 70) begin
+          first = random_below(cursor);
+          length = random_range(1, cursor - first < 2000 ? cursor - first : 2000);
+        end else if (pick < 78) begin
+          first = cursor + random_range(1, 300);
+          length = random_range(1, 600);
+        end else begin
+          first = cursor - random_below((cursor < 3000 ? cursor : 3000) + 1);
+          length = random_range(1000, MAX_LENGTH);
+        end
+        if (first > WINDOW_BYTES - 1)
+          first = WINDOW_BYTES - 1;
+        if (first + length > WINDOW_BYTES)
+          length = WINDOW_BYTES - first;
+        if (first + length > cursor)
+          trim_cursor[handle] = first + length;
+        if (first < int'(reference.flow[handle].rcv_nxt) && first + length > int'(reference.flow[handle].rcv_nxt))
+          below++;
+        send(port, segment_at(handle, first, length), 1);
+        sent++;
+      end
+      @(posedge clk);
+    end
+    note($sformatf("%0d retransmissions sent, %0d of them across rcv_nxt as last seen", sent, below));
+    trim_running = 0;
+  endtask
+
+  task automatic run_trim();
+    bit [8:0] handle;
+    bit [31:0] data;
+    bit [31:0] high;
+    int low;
+    bit failed;
+    bit aborted;
+    int waits;
+
+    // directed cases in every slice
+    /*verilator unroll_disable*/
+    for (int slice = 0; slice < 4; slice++) begin
+      trim_cases(slice);
+      trim_back_to_back(slice);
+      trim_records(slice);
+      trim_errors(slice);
+    end
+    check_registers();
+
+    // random retransmissions under stalls
+    note("random retransmissions");
+    trim_load();
+    set_ready(READY_DMA, READY_RANDOM, 80);
+    set_ready(READY_CPL, READY_RANDOM, 80);
+    trim_stop = 0;
+    fork
+      trim_traffic(100000);
+    join_none
+    wait_cycles(2000);
+
+    // APB reset in their midst, and a read in the first pclk cycle after it
+    note("presetn during retransmissions");
+    pulse_apb_reset(0);
+    low = exceptions_seen[3];
+    apb_access(0, REG_EXC_COUNT1 + 12'h8, 0, data, failed, aborted, waits);
+    high = reference.exceptions[3];
+    if (failed || data < 32'(low) || data > high)
+      error($sformatf("EXC_COUNT3 in the first pclk cycle after presetn: pslverr %b, %0d outside %0d..%0d",
+                      failed, data, low, high));
+    wait_cycles(2000);
+
+    // core reset in their midst
+    note("core reset during retransmissions");
+    trim_stop = 1;
+    while (trim_running)
+      @(posedge clk);
+    #0.3ns;
+    core_reset_start();
+    wait_cycles(30);
+    #0.3ns;
+    core_reset_end();
+
+    // A segment on each port, a load and an APB read wait for the first
+    // cycle after the reset. The segments find their flows not resident,
+    // and the read ends with pslverr.
+    note("core reset released");
+    send(0, segment_at(handle_of(0, 90), 0, 100), 1);
+    send(1, segment_at(handle_of(1, 91), 0, 100), 1);
+    handle = handle_of(2, 89);
+    push_request(load_request(handle, random_base(), 8'hFF));
+    apb_access(0, REG_EXC_COUNT1 + 12'h8, 0, data, failed, aborted, waits);
+    if (!failed || data != 0)
+      error($sformatf("read in the first pclk cycle after core reset: pslverr %b data %h", failed, data));
+    wait_free(handle);
+    trim_commands = 0;
+    trim_before = book[handle].commands_seen;
+    trim_send(0, handle, 0, 300, 0);
+    trim_send(0, handle, 200, 300, 300);
+    trim_expect(handle, 500, "trim after core reset");
+    check_registers();
+
+    // retransmissions again, to the end
+    note("retransmissions after core reset");
+    trim_load();
+    trim_stop = 0;
+    trim_traffic(1500);
+    set_ready(READY_DMA, READY_ALWAYS);
+    set_ready(READY_CPL, READY_ALWAYS);
+    wait_idle();
+    note($sformatf("exceptions of code 3: %0d", reference.exceptions[3]));
+  endtask
+
   // Stop a hung run
   initial begin
     longint limit;
--- a/designs/ddp_slice.json
+++ b/designs/ddp_slice.json
@@ -48,7 +48,8 @@
       "+test=ecc",
       "+test=exceptions",
       "+test=tag_wrap",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=trim"
     ],
     "instance": "dut.u_slice0"
   },
