diff -ruN a/tb/mvc_apb_driver.sv b/tb/mvc_apb_driver.sv
--- a/tb/mvc_apb_driver.sv
+++ b/tb/mvc_apb_driver.sv
@@ -25,6 +25,7 @@
   bit waiting;
   int reset_edges;
   int longest_wait;
+  int last_waits;
 
   initial begin
     paddr = 0;
@@ -35,6 +36,7 @@
     waiting = 0;
     reset_edges = 0;
     longest_wait = 0;
+    last_waits = 0;
   end
 
   always @(posedge clk) begin
@@ -49,11 +51,13 @@
 
   // One transfer, starting now. Returns 0 if an APB reset cut it short.
   // Outputs change 1 ns after an edge, so the design never sees them move
-  // on the edge that samples them.
+  // on the edge that samples them. A caller that judges the wait itself
+  // passes HANG_LIMIT and reads last_waits.
   task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
-                          output logic [31:0] rdata, output bit done);
+                          output logic [31:0] rdata, output bit done, input int limit = WAIT_LIMIT);
     int waits = 0;
     done = 0;
+    last_waits = 0;
     rdata = 'x;
     #1;
     paddr = addr;
@@ -79,6 +83,7 @@
       end
       if (pready) break;
       waits++;
+      last_waits = waits;
       waiting = 1;
       if (waits == HANG_LIMIT) begin
         fail($sformatf("APB: no apb_pready for access to 0x%03h", addr));
@@ -92,7 +97,7 @@
     waiting = 0;
     rdata = prdata;
     if (waits > longest_wait) longest_wait = waits;
-    if (waits > WAIT_LIMIT) fail($sformatf("APB: access to 0x%03h waited %0d cycles", addr, waits));
+    if (waits > limit) fail($sformatf("APB: access to 0x%03h waited %0d cycles", addr, waits));
     if (pslverr) fail($sformatf("APB: pslverr on access to 0x%03h", addr));
     done = 1;
     #1;
diff -ruN a/tb/mvc_model.sv b/tb/mvc_model.sv
--- a/tb/mvc_model.sv
+++ b/tb/mvc_model.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_UNDERRUNS = 12'h020;
   localparam logic [11:0] REG_WINDOW = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D564301;
+  localparam logic [31:0] ID_VALUE = 32'h4D564302;
   localparam logic [31:0] CTRL_RESET = 32'h00000002;
   localparam logic [31:0] BACKGROUND_RESET = 32'h00108080;
   localparam logic [31:0] FRAME_LINES_RESET = 32'h0000021C;
@@ -208,6 +208,31 @@
   int error_expected [INPUTS];
   realtime error_time [INPUTS];
 
+  // A bad line reaches its sticky bit up to ERROR_SLACK_NS after the model
+  // sees it, and a line without tlast may be reported up to a blank
+  // interval earlier. A clear within that distance of an input's error
+  // activity (any bad pixel, or a dropped line or frame still open) may
+  // land on either side of it, so the bit stays open until its next error.
+  localparam real ERROR_SLACK_NS = 2000.0;
+  realtime error_activity [INPUTS];
+  realtime clear_guard_until [INPUTS];
+  bit error_recleared [INPUTS];
+  bit packer_drop_reported [INPUTS];
+  int clears_judged = 0;
+  int errors_after_clear = 0;
+
+  // A completed clear of INPUT_ERRORS, judged once the slack has passed
+  class clear_record;
+    string what;
+    logic [15:0] mask;
+    realtime started;
+    realtime finished;
+    logic [31:0] read_after;
+    bit read_back;
+    bit was_set [INPUTS];
+  endclass
+  clear_record clears_open [$];
+
   // Frames that the packer closed whole, which must all be published
   int frames_expected [INPUTS];
 
@@ -364,7 +389,12 @@
       complete_frames[n].delete();
       error_expected[n] = 0;
       error_time[n] = 0;
+      error_activity[n] = 0;
+      clear_guard_until[n] = 0;
+      error_recleared[n] = 0;
+      packer_drop_reported[n] = 0;
     end
+    clears_open.delete();
   endfunction
 
   // Everything a run leaves behind, for the next part of a run
@@ -464,21 +494,60 @@
     packer_bursts[n] = 0;
   endfunction
 
-  function automatic void set_error(int n);
+  // A fresh error starts a bad line or frame; the later pixels of a dropped
+  // line only show that it is still open
+  function automatic void set_error(int n, bit fresh = 1);
+    error_activity[n] = $realtime;
+    if (!fresh) return;
+    if ($realtime < clear_guard_until[n]) begin
+      allow_error(n);
+      return;
+    end
     if (error_expected[n] != 1) error_time[n] = $realtime;
     error_expected[n] = 1;
   endfunction
 
   function automatic void allow_error(int n);
+    error_activity[n] = $realtime;
     if (error_expected[n] == 0) error_expected[n] = 2;
   endfunction
 
+  // The write that clears the masked bits has completed
+  function automatic void errors_cleared(clear_record c);
+    for (int n = 0; n < INPUTS; n++) begin
+      if (!c.mask[n]) continue;
+      error_expected[n] = 2;
+      clear_guard_until[n] = $realtime + ERROR_SLACK_NS;
+    end
+    clears_open.push_back(c);
+  endfunction
+
+  // A masked bit with no error activity from the slack before the clear to
+  // the slack after it must read 0 right after the write, and stays 0 in
+  // the model until its next error
+  function automatic void judge_clears();
+    while (clears_open.size() > 0 && $realtime >= clears_open[0].finished + ERROR_SLACK_NS) begin
+      clear_record c = clears_open.pop_front();
+      for (int n = 0; n < INPUTS; n++) begin
+        if (!c.mask[n]) continue;
+        if (error_activity[n] >= c.started - ERROR_SLACK_NS || packer_drop_line[n] || packer_drop_frame[n]) continue;
+        if (c.read_back && c.read_after[n])
+          fail($sformatf("%s: INPUT_ERRORS bit %0d reads 1 right after the write that cleared it (mask 0x%04h), with no error of input %0d near the clear",
+                         c.what, n, c.mask, n));
+        if (error_expected[n] == 2) error_expected[n] = 0;
+        error_recleared[n] = 1;
+        if (c.was_set[n]) clears_judged++;
+      end
+    end
+  endfunction
+
   // One pixel taken on vinN (tvalid and tready both 1)
   function automatic void pixel_taken(int n, logic [15:0] data, bit last, bit user);
     frame_record f;
     int sampled;
     int length;
     if (user) begin
+      if (packer_drop_line[n] || packer_drop_frame[n]) error_activity[n] = $realtime;
       if (packer_started[n]) begin
         f = packer_frame[n];
         if (packer_pixels[n] > 0) begin
@@ -511,9 +580,13 @@
       return;
     end
     f = packer_frame[n];
-    if (packer_drop_frame[n]) return;
+    if (packer_drop_frame[n]) begin
+      error_activity[n] = $realtime;
+      return;
+    end
     if (packer_drop_line[n]) begin
-      set_error(n);
+      set_error(n, !packer_drop_reported[n]);
+      packer_drop_reported[n] = 1;
       if (last) packer_drop_line[n] = 0;
       return;
     end
@@ -538,6 +611,7 @@
     end else if (packer_pixels[n] == LINE_PIXELS) begin
       close_line(n, 0);
       packer_drop_line[n] = 1;
+      packer_drop_reported[n] = 0;
     end
   endfunction
 
diff -ruN a/tb/mvc_tb.sv b/tb/mvc_tb.sv
--- a/tb/mvc_tb.sv
+++ b/tb/mvc_tb.sv
@@ -475,6 +475,69 @@
     columns = int'(data[31:16]);
   endtask
 
+  // Clearing writes to INPUT_ERRORS and STATUS. The request and its
+  // acknowledge each cross two synchronizer stages, so a write that has a
+  // set bit to clear waits at least CLEAR_WAIT_LEAST cycles. A clear that
+  // starts within CLEAR_FOLLOW_CYCLES of the last one may find its
+  // acknowledge still high and gets the longer limit.
+  localparam int CLEAR_WAIT_LIMIT = 6;
+  localparam int CLEAR_WAIT_LIMIT_AFTER_CLEAR = 10;
+  localparam int CLEAR_WAIT_LEAST = 2;
+  localparam int CLEAR_FOLLOW_CYCLES = 20;
+  realtime clear_ended = -1.0e9;
+  int clear_waits_longest = -1;
+  int clear_waits_longest_following = -1;
+
+  task automatic clear_write(logic [11:0] addr, logic [31:0] data, string what, bit sure, output int waits,
+                             output bit done);
+    logic [31:0] unused;
+    bit clearing = addr == REG_STATUS ? data[1] : |data[15:0];
+    bit follows = $realtime - clear_ended < CLEAR_FOLLOW_CYCLES * apb_period;
+    int limit = follows ? CLEAR_WAIT_LIMIT_AFTER_CLEAR : CLEAR_WAIT_LIMIT;
+    apb.transfer(1, addr, data, unused, done, apb.HANG_LIMIT);
+    waits = apb.last_waits;
+    if (clearing) clear_ended = $realtime;
+    if (!done) return;
+    if (clearing && !follows && waits > clear_waits_longest) clear_waits_longest = waits;
+    if (clearing && follows && waits > clear_waits_longest_following) clear_waits_longest_following = waits;
+    if (!clearing && waits != 0)
+      fail($sformatf("%s: write of 0x%08h to 0x%03h clears nothing but waited %0d APB cycles", what, data, addr, waits));
+    if (clearing && waits > limit)
+      fail($sformatf("%s: clearing write of 0x%08h to 0x%03h waited %0d APB cycles, limit %0d%s", what, data, addr,
+                     waits, limit, follows ? " right after another clear" : ""));
+    if (sure && waits < CLEAR_WAIT_LEAST)
+      fail($sformatf("%s: clearing write of 0x%08h to 0x%03h with a set bit completed after %0d wait cycles, too early for the clear to have crossed",
+                     what, data, addr, waits));
+  endtask
+
+  // Clear INPUT_ERRORS bits and read the register straight after. The
+  // model judges the read once it knows which inputs were quiet.
+  task automatic clear_input_errors(logic [15:0] mask, string what, bit read_back = 1);
+    clear_record c = new();
+    bit sure = 0;
+    int waits;
+    bit done;
+    c.what = what;
+    c.mask = mask;
+    c.read_back = read_back;
+    c.started = $realtime;
+    for (int n = 0; n < INPUTS; n++) begin
+      c.was_set[n] = error_expected[n] == 1 && $realtime - error_time[n] >= ERROR_SLACK_NS;
+      if (mask[n] && c.was_set[n]) sure = 1;
+    end
+    clear_write(REG_INPUT_ERRORS, {16'b0, mask}, what, sure, waits, done);
+    if (!done) return;
+    c.finished = $realtime;
+    errors_cleared(c);
+    if (read_back) apb.read(REG_INPUT_ERRORS, c.read_after);
+  endtask
+
+  // A STATUS write leaves LOCKED as it was and no INPUT_VALID bit falls
+  function automatic void expect_status_kept(logic [31:0] status_before, logic [31:0] status_after, string what);
+    if (status_after[0] != status_before[0] || (status_before[31:16] & ~status_after[31:16]) != 0)
+      fail($sformatf("%s: STATUS reads 0x%08h after the write, 0x%08h before it", what, status_after, status_before));
+  endfunction
+
   task automatic write_settings(settings s);
     reg_write(REG_FRAME_LINES, 32'(s.frame_lines));
     reg_write(REG_VBLANK_LINES, 32'(s.vblank_lines));
@@ -775,22 +838,58 @@
   task automatic run_reset_core();
     bit mask [INPUTS];
     realtime released;
+    realtime reset_fell;
+    realtime cleared_at;
+    bit clear_finished = 0;
     int frames_before;
+    int waits;
+    bit done;
     logic [31:0] data;
     add_fault(0, 0, 1, FAULT_SHORT_LINE, 300);
     standard_start(1500.0, 300.0);
+    bad_bresp_once = 1;
     expect_reg(REG_INPUT_ERRORS, 1, 1, "short line before the core reset");
     wait_line(1);
     #(video_period * $urandom_range(300, 50));
+    expect_reg(REG_STATUS, 2, 2, "AXI_ERROR before the core reset");
     stall_writes_and_cut(34000.0);
     foreach (cut_request[n]) cut_request[n] = 0;
     underrun_allowed_from = last_line_start - 1.0;
     underrun_allowed_until = 1.0e15;
-    note("core reset");
-    rst_core_n = 0;
-    core_reset();
+
+    // The core reset lands in the wait of a clear and ends it
+    fork
+      begin
+        clear_write(REG_INPUT_ERRORS, 32'h0000FFFF, "clear met by a core reset", 0, waits, done);
+        cleared_at = $realtime - 1.0;
+        clear_finished = 1;
+      end
+      begin
+        while (!apb.waiting && !clear_finished) @(posedge clk_apb);
+        #(apb_period * $urandom_range(80, 10) / 100.0);
+        if (!apb.waiting) fail("the clear of INPUT_ERRORS was not waiting when the core reset came");
+        note("core reset while a clear waits");
+        rst_core_n = 0;
+        reset_fell = $realtime;
+        core_reset();
+      end
+    join
+    if (cleared_at - reset_fell > 2 * apb_period)
+      fail($sformatf("clear met by a core reset completed %0.1f ns after the reset fell", cleared_at - reset_fell));
     w_ready_percent = ready_percent;
-    repeat (40) @(posedge clk_core);
+
+    // Clears while the core is in reset complete at once
+    fork
+      begin
+        clear_write(REG_INPUT_ERRORS, 32'h0000FFFF, "clear while the core is in reset", 0, waits, done);
+        if (waits != 0) fail($sformatf("clear of INPUT_ERRORS while the core is in reset waited %0d APB cycles", waits));
+        clear_write(REG_STATUS, 32'h00000002, "clear while the core is in reset", 0, waits, done);
+        if (waits != 0) fail($sformatf("clear of AXI_ERROR while the core is in reset waited %0d APB cycles", waits));
+        expect_reg(REG_INPUT_ERRORS, 0, '1, "in core reset after the clears");
+        expect_reg(REG_STATUS, 0, 32'hFFFF0002, "in core reset after the clears");
+      end
+      repeat (40) @(posedge clk_core);
+    join
     @(posedge clk_core);
     #(core_period * 0.25);
     frames_before = frame_count[0];
@@ -798,6 +897,7 @@
     rst_core_n = 1;
     released = $realtime;
     gen_source[0].source.restart();
+    clear_input_errors(16'hFFFF, "clear in the first APB cycle after the core reset");
     #1000;
     core_frame_lines = shown.frame_lines;
     core_frame_lines_uncertain = 0;
@@ -820,26 +920,50 @@
   endtask
 
   // Video reset in mid-line
+  // The video reset lands in the wait of a clear of AXI_ERROR, which must
+  // not notice it, and input 5's bit is cleared in the first APB cycle after
   task automatic run_reset_video();
     bit mask [INPUTS];
     logic [31:0] data;
+    bit clear_finished = 0;
+    int waits;
+    bit done;
     standard_start(3300.0, 150.0);
+    bad_bresp_once = 1;
+    cut_request[5] = 1;
     wait_line(6);
     #(video_period * $urandom_range(400, 100));
+    expect_reg(REG_STATUS, 2, 2, "AXI_ERROR before the video reset");
+    expect_reg(REG_INPUT_ERRORS, 32'h20, '1, "input 5's cut line before the video reset");
     $display("FIGURE reads_outstanding_at_video_reset %0d", reads_outstanding);
-    note("video reset");
-    rst_video_n = 0;
-    repeat (20) @(posedge clk_video);
-    @(posedge clk_video);
-    #(video_period * 0.3);
-    rst_video_n = 1;
-    ref_line = 1;
-    ref_high = 2;
+    fork
+      begin
+        clear_write(REG_STATUS, 32'h2, "clear met by a video reset", 1, waits, done);
+        clear_finished = 1;
+      end
+      begin
+        while (!apb.waiting && !clear_finished) @(posedge clk_apb);
+        #(apb_period * $urandom_range(80, 10) / 100.0);
+        if (!apb.waiting) fail("the clear of AXI_ERROR was not waiting when the video reset came");
+        note("video reset while a clear waits");
+        rst_video_n = 0;
+        repeat (20) @(posedge clk_video);
+        while (apb_psel) @(posedge clk_video);
+        @(posedge clk_video);
+        #(video_period * 0.3);
+        rst_video_n = 1;
+        ref_line = 1;
+        ref_high = 2;
+        clear_input_errors(16'h0020, "clear in the first APB cycle after the video reset");
+      end
+    join
+    expect_reg(REG_STATUS, 0, 2, "AXI_ERROR after a clear met by a video reset");
     repeat (50) @(posedge clk_apb);
     apb.read(REG_UNDERRUNS, data);
     if (data[15:0] != 0) fail($sformatf("line underruns %0d after video reset", data[15:0]));
     all_inputs(mask);
     wait_all_shown(mask);
+    check_errors_now();
   endtask
 
   // APB reset in traffic and in a copy
@@ -859,8 +983,11 @@
     bit done;
     bit caught = 0;
     bit writer_done;
+    int waits;
     settings setup;
     standard_start(1000.0, 200.0);
+    bad_bresp_once = 1;
+    cut_request[9] = 1;
 
     // In mid-traffic
     fork
@@ -927,6 +1054,33 @@
     wait_update(200000.0, "copy after APB reset");
     wait_frames(1);
     wait_checked(shown.frame_lines);
+
+    // An APB reset drops a waiting clear and may leave input 9's bit either
+    // way. The next clears must work, the first in the first APB cycle after.
+    expect_reg(REG_STATUS, 2, 2, "AXI_ERROR before the APB reset in a clear");
+    expect_reg(REG_INPUT_ERRORS, 32'h200, '1, "input 9's cut line before the APB reset in a clear");
+    writer_done = 0;
+    fork
+      begin
+        apb.transfer(1, REG_INPUT_ERRORS, 32'h200, data, done, apb.HANG_LIMIT);
+        writer_done = 1;
+      end
+      begin
+        while (!apb.waiting && !writer_done) @(posedge clk_apb);
+        note("APB reset while a clear waits");
+        apb_reset_pulse();
+      end
+    join
+    clear_ended = $realtime;
+    error_expected[9] = 2;
+    if (done) fail("the clear of INPUT_ERRORS completed before the APB reset met it");
+    clear_write(REG_STATUS, 32'h2, "clear in the first APB cycle after an APB reset", 0, waits, done);
+    apb.read(REG_STATUS, data);
+    if (data[1]) fail($sformatf("STATUS reads 0x%08h right after the write that cleared AXI_ERROR", data));
+    check_errors_now();
+    clear_input_errors(16'h0200, "clear of input 9 after the dropped one");
+    #(ERROR_SLACK_NS);
+    check_errors_now();
   endtask
 
 
@@ -944,6 +1098,10 @@
     int lines1;
     int columns1;
     int seen0;
+    int waits;
+    bit done;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
     read_hold hold;
     standard_start(1000.0, 200.0);
     raster_tolerance = 4;
@@ -956,6 +1114,11 @@
     ref_pulsing = 1;
     wait_lines(4);
     expect_reg(REG_STATUS, 1, 1, "LOCKED with pulses on time");
+    apb.read(REG_STATUS, status_before);
+    clear_write(REG_STATUS, '1, "STATUS written with ones while locked", 0, waits, done);
+    apb.read(REG_STATUS, status_after);
+    if (status_after[1]) fail($sformatf("STATUS reads 0x%08h after AXI_ERROR was cleared while 0", status_after));
+    expect_status_kept(status_before, status_after, "STATUS written with ones while locked");
     locked = ref_phase();
     note($sformatf("locked, line start %0.1f beats after the reference edge", locked));
 
@@ -1063,22 +1226,53 @@
   // last 2 us and are still crossing
   task automatic check_errors_now();
     logic [31:0] data;
-    realtime now_time = $realtime;
+    realtime now_time;
+    judge_clears();
+    now_time = $realtime;
     apb.read(REG_INPUT_ERRORS, data);
     for (int n = 0; n < INPUTS; n++) begin
-      if (error_expected[n] == 2 || now_time - error_time[n] < 2000.0) continue;
+      if (error_expected[n] == 2 || now_time - error_time[n] < ERROR_SLACK_NS) continue;
       if (data[n] != (error_expected[n] == 1))
         fail($sformatf("INPUT_ERRORS bit %0d reads %0d, the model expects %0d", n, data[n], error_expected[n]));
+      if (error_expected[n] == 1 && error_recleared[n] && data[n]) begin
+        errors_after_clear++;
+        error_recleared[n] = 0;
+      end
     end
     if (data[31:16] != 0) fail($sformatf("INPUT_ERRORS reads 0x%08h", data));
   endtask
 
+  // AXI_ERROR set by the error write response, cleared, and then set
+  // again by the error read beat alone
+  task automatic clear_axi_error();
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    int waits;
+    bit done;
+    apb.read(REG_STATUS, status_before);
+    if (!status_before[1]) fail($sformatf("STATUS reads 0x%08h after an error write response, without AXI_ERROR", status_before));
+    clear_write(REG_STATUS, 32'hFFFFFFFD, "STATUS written with AXI_ERROR's bit 0", 0, waits, done);
+    apb.read(REG_STATUS, status_after);
+    if (!status_after[1]) fail($sformatf("STATUS reads 0x%08h after a write of 0 to AXI_ERROR's bit", status_after));
+    expect_status_kept(status_before, status_after, "STATUS written with AXI_ERROR's bit 0");
+    status_before = status_after;
+    clear_write(REG_STATUS, 32'hFFFFFFFF, "clear of AXI_ERROR in traffic", 1, waits, done);
+    apb.read(REG_STATUS, status_after);
+    if (status_after[1]) fail($sformatf("STATUS reads 0x%08h right after the write that cleared AXI_ERROR", status_after));
+    expect_status_kept(status_before, status_after, "clear of AXI_ERROR in traffic");
+    bad_rresp_once = 1;
+  endtask
+
   task automatic run_input_faults();
     bit mask [INPUTS];
     bit waiting;
     int lines;
     int columns;
+    int waits;
+    bit done;
     realtime limit;
+    realtime bresp_seen = -1.0;
+    bit axi_cleared = 0;
     set_latency(1500.0, 300.0);
     bring_up(small_raster(4, 0));
     all_inputs(mask);
@@ -1088,12 +1282,36 @@
     expect_reg(REG_STATUS, 0, 32'h2, "AXI_ERROR before any error response");
     start_sources(SOURCE_FAST, 1100, mask);
     bad_bresp_once = 1;
-    bad_rresp_once = 1;
-    repeat (40) begin
+
+    // Clears of INPUT_ERRORS while bad lines keep coming. Input 6 is
+    // unplugged, so its bit is cleared while 0.
+    for (int i = 0; i < 40; i++) begin
       check_errors_now();
+      case (i)
+        5: clear_input_errors(16'h5555, "clear of the even inputs in traffic");
+        8: begin
+          clear_write(REG_INPUT_ERRORS, 32'hFFFF0000, "INPUT_ERRORS written with zeros in bits 15:0", 0, waits, done);
+          check_errors_now();
+        end
+        12: clear_input_errors(16'hAAAA, "clear of the odd inputs in traffic");
+        17: begin
+          clear_input_errors(16'h00FF, "first of two clears in a row", 0);
+          clear_input_errors(16'hFF00, "second of two clears in a row");
+        end
+        22: clear_input_errors(16'hFFFF, "clear of every input in traffic");
+        27: clear_input_errors(16'h3C3C, "clear of eight inputs in traffic");
+        32: clear_input_errors(16'hC3C3, "clear of the other eight inputs in traffic");
+        37: clear_input_errors(16'(1 << $urandom_range(15)), "clear of one input in traffic");
+        default: ;
+      endcase
+      if (bresp_seen < 0 && !bad_bresp_once) bresp_seen = $realtime;
+      if (bresp_seen >= 0 && !axi_cleared && $realtime - bresp_seen >= ERROR_SLACK_NS) begin
+        clear_axi_error();
+        axi_cleared = 1;
+      end
       #2000;
     end
-    expect_reg(REG_STATUS, 32'h2, 32'h2, "AXI_ERROR after an error write response");
+    if (!axi_cleared) fail("no error write response in the first 80 us, so AXI_ERROR was never cleared");
 
     // Every frame that the packers closed whole is written and published,
     // the last one after a short line that ends in burst 0 and no more pixels
@@ -1113,6 +1331,12 @@
     check_errors_now();
     for (int n = 0; n < INPUTS; n++)
       if (error_expected[n] != mask[n]) fail($sformatf("the model expects INPUT_ERRORS bit %0d as %0d", n, error_expected[n]));
+    if (clears_judged < 4)
+      fail($sformatf("only %0d set bits were cleared away from their inputs' errors, too few to judge the clear", clears_judged));
+    if (errors_after_clear < 4)
+      fail($sformatf("only %0d inputs were seen set again by a bad line after a clear", errors_after_clear));
+    $display("FIGURE clears_judged %0d", clears_judged);
+    $display("FIGURE errors_after_clear %0d", errors_after_clear);
     expect_reg(REG_STATUS, 32'hFFBF0002, 32'hFFFF0002, "after input faults");
     if (bad_rresp_once) fail("no read beat carried the error response");
     read_underruns(lines, columns);
@@ -1121,6 +1345,91 @@
     if (window_frames_blank[6] == 0) fail("the unplugged input's window was never checked");
   endtask
 
+  // Bad lines one core cycle apart around a clear. Every input sends one
+  // pixel a cycle in lockstep, and a cut line gives its error at its last
+  // pixel. Calibration rounds clear every input to find where an error
+  // starts to outlive the clear. Later rounds clear input 15 alone while
+  // inputs 0 to 14 get their first error one cycle apart around that point,
+  // so one of them meets the clear's own cycle and must still be set.
+  localparam int SWEEP_LEAD = 40;
+  localparam int SWEEP_PIXEL = 600;
+
+  task automatic wait_source_pixel(int pixel);
+    do @(posedge clk_core);
+    while (!(gen_source[0].source.running && gen_source[0].source.line < gen_source[0].source.active_lines
+             && gen_source[0].source.pixel_time == pixel));
+  endtask
+
+  // One source line: input 15 set and the other bits wiped early in the
+  // line, then inputs 0 to 14 cut one a cycle from planned cycle first of
+  // the clear. Returns the bits after it and each bad pixel's core cycle
+  // from the start of the clear.
+  task automatic sweep_round(logic [15:0] mask, int first, string what, output logic [31:0] bits, output int offset [15]);
+    realtime started = 0;
+    wait_source_pixel(16);
+    cut_request[15] = 1;
+    clear_input_errors(16'h00FF, "wipe of inputs 0 to 7", 0);
+    clear_input_errors(16'h7F00, "wipe of inputs 8 to 14");
+    wait_source_pixel(SWEEP_PIXEL - 100);
+    check_errors_now();
+    wait_source_pixel(SWEEP_PIXEL);
+    fork
+      begin
+        repeat (SWEEP_LEAD) @(posedge clk_core);
+        started = $realtime;
+        clear_input_errors(mask, what);
+      end
+      for (int e = 0; e < SWEEP_LEAD + first + 15; e++) begin
+        @(posedge clk_core);
+        #0.1;
+        if (e >= SWEEP_LEAD + first) cut_request[e - SWEEP_LEAD - first] = 1;
+      end
+    join
+    #(ERROR_SLACK_NS + 500.0);
+    apb.read(REG_INPUT_ERRORS, bits);
+    for (int i = 0; i < 15; i++) offset[i] = int'((error_activity[i] - started) / core_period);
+  endtask
+
+  task automatic run_error_clear();
+    bit mask [INPUTS];
+    logic [31:0] bits;
+    int offset [15];
+    int first = -6;
+    int edge_index = -1;
+    set_latency(1500.0, 300.0);
+    bring_up(small_raster(4, 5'h0B));
+    all_inputs(mask);
+    start_sources(SOURCE_EVERY_CYCLE, 0, mask);
+
+    for (int round = 0; round < 4 && edge_index < 0; round++) begin
+      sweep_round(16'hFFFF, first, "calibration clear of every input", bits, offset);
+      if (bits[14:0] == 0) begin
+        first += 14;
+      end else if (bits[14:0] == 15'h7FFF) begin
+        first -= 14;
+      end else begin
+        edge_index = 15 - $countones(bits[14:0]);
+        note($sformatf("bad lines from %0d core cycles after the start of the clear outlive it (bits 0x%04h)",
+                       offset[edge_index], bits[14:0]));
+      end
+    end
+    if (edge_index < 0) begin
+      fail($sformatf("in four calibration rounds no clear fell among its 15 bad lines (last bits 0x%04h)", bits[15:0]));
+      return;
+    end
+
+    for (int round = 0; round < 3; round++) begin
+      sweep_round(16'h8000, first + edge_index - 7, "clear of input 15 among first errors", bits, offset);
+      for (int i = 0; i < 15; i++)
+        if (!bits[i])
+          fail($sformatf("input %0d's bad line %0d core cycles after the start of a clear of input 15 is lost from INPUT_ERRORS",
+                         i, offset[i]));
+    end
+    #(ERROR_SLACK_NS);
+    check_errors_now();
+    if (clears_judged == 0) fail("no clear of a set bit was judged");
+  endtask
+
   // Late bursts. One holds a column past its deadline into the next line,
   // so its slot drains. The other holds past the line start of the slot's
   // next line, which is then read as it stands, and the slot's line after
@@ -1885,12 +2194,16 @@
           "late_burst": run_late_burst();
           "late_line": run_late_line();
           "corners": run_corners();
+          "error_clear": run_error_clear();
           default: fail($sformatf("unknown run %s", names[i]));
         endcase
       end
     end
 
     report_counts();
+    if (clear_waits_longest >= 0 || clear_waits_longest_following >= 0)
+      note($sformatf("clearing writes waited at most %0d APB cycles, %0d right after another clear",
+                     clear_waits_longest, clear_waits_longest_following));
     $display("FIGURE cycles %0d", core_cycles);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
