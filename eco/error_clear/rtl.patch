diff -ru a/rtl/mvc_axi.sv b/rtl/mvc_axi.sv
--- a/rtl/mvc_axi.sv
+++ b/rtl/mvc_axi.sv
@@ -74,7 +74,8 @@
   output logic [3:0]   b_input,
   output logic         b_last,
 
-  output logic         axi_error
+  output logic         axi_error,
+  input  logic         clear_axi_error
 );
 
   localparam int ENTRIES = OUTSTANDING_READS;
@@ -545,9 +546,15 @@
       axi_error <= 1'b0;
     end else if ((b_valid && (b_pin_resp != 2'd0)) || (r_pop && (head_resp != 2'd0))) begin
       axi_error <= 1'b1;
+    end else if (clear_axi_error) begin
+      axi_error <= 1'b0;
     end
   end
 
+  // An error in the cycle of a clear keeps the bit
+  no_lost_axi_error: assert property (@(posedge clk) disable iff (!rst_n)
+    (b_valid && (b_pin_resp != 2'd0)) || (r_pop && (head_resp != 2'd0)) |=> axi_error);
+
   // Protocol checks
 
   a_issue_takes_free_entry : assert property (
diff -ru a/rtl/mvc_regs.sv b/rtl/mvc_regs.sv
--- a/rtl/mvc_regs.sv
+++ b/rtl/mvc_regs.sv
@@ -1,8 +1,10 @@
 // APB registers, window table holding registers and their copies to the core
 // and video domains. A transfer takes no wait state unless it writes a held
-// register while either copy is granted; apb_prdata and apb_pready come from
-// registers because the APB budget leaves no room for a path from the inputs.
-// Status crosses bit by bit, and the underrun counts as Gray codes.
+// register while either copy is granted, or clears an error bit; apb_prdata
+// and apb_pready come from registers because the APB budget leaves no room for
+// a path from the inputs.
+// Status crosses bit by bit, the underrun counts as Gray codes, and a write of
+// 1s to a sticky error bit clears it in the core by a four-phase handshake.
 module mvc_regs (
   input  logic         clk_apb,
   input  logic         apb_rst_n,
@@ -33,6 +35,8 @@
   input  logic [15:0]  core_input_valid,
   input  logic [15:0]  core_input_errors,
   input  logic         core_axi_error,
+  output logic [15:0]  core_clear_errors,
+  output logic         core_clear_axi_error,
   input  logic [15:0]  core_underrun_gray,
   input  logic         video_locked,
   input  logic [15:0]  video_underrun_gray,
@@ -46,6 +50,8 @@
   logic        select_vblank_lines;
   logic        select_dram_base;
   logic        select_window;
+  logic        select_status;
+  logic        select_input_errors;
   logic        held_write;
   logic        write_landing;
   logic        update_write;
@@ -67,6 +73,17 @@
   logic [15:0] core_underruns;
   logic [15:0] video_underruns;
   logic        read_side_rst_apb_n;
+  logic        clear_write;
+  logic        clear_start;
+  logic        clear_done;
+  logic        clear_rst_n;
+  logic        clear_request;
+  logic        clear_acknowledge;
+  logic        clear_request_seen;
+  logic        clear_acknowledge_seen;
+  logic        clear_now;
+  logic [15:0] clear_mask;
+  logic        clear_status;
 
   // Address decode
   assign word = apb_paddr[11:2];
@@ -76,6 +93,8 @@
   assign select_vblank_lines = (word == 10'h004);
   assign select_dram_base = (word == 10'h005);
   assign select_window = (word[9:4] == 6'h04);
+  assign select_status = (word == 10'h006);
+  assign select_input_errors = (word == 10'h007);
 
   assign held_write = apb_pwrite
                     & (select_ctrl | select_background | select_frame_lines
@@ -86,7 +105,8 @@
   // Ready and read data
   assign ready_next = apb_psel
                     & ~(apb_penable & apb_pready)
-                    & ~(held_write & (core_grant_next | video_grant_next));
+                    & ~(held_write & (core_grant_next | video_grant_next))
+                    & ~(clear_write & ~clear_done);
 
   always_ff @(posedge clk_apb or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
@@ -109,7 +129,7 @@
   always_comb begin
     read_data = 32'd0;
     case (word)
-      10'h000: read_data = 32'h4D564301;
+      10'h000: read_data = 32'h4D564302;
       10'h001: read_data = {30'd0, hold_genlock_en, core_pending | video_pending};
       10'h002: read_data = {8'd0, hold_background};
       10'h003: read_data = {22'd0, hold_frame_lines};
@@ -310,6 +330,71 @@
     assign video_underruns[i] = ^video_underrun_seen[15:i];
   end
 
+  // Error clear, APB side
+  assign clear_write = apb_pwrite
+                     & ((select_input_errors & (|apb_pwdata[15:0]))
+                        | (select_status & apb_pwdata[1]));
+  assign clear_start = apb_psel
+                     & ~(apb_penable & apb_pready)
+                     & clear_write
+                     & ~clear_request
+                     & ~clear_acknowledge_seen;
+
+  // The reset copy falls at any time, so apb_pready may take it one cycle
+  // late, which only ends the wait a cycle later
+  assign clear_done = ~core_rst_apb_n | (clear_request & clear_acknowledge_seen);
+
+  // The written bits are held data for the core, which reads them only under
+  // its synchronized request. They have no reset, so that an APB reset never
+  // changes them while the core may still be reading.
+  always_ff @(posedge clk_apb) begin
+    if (clear_start) begin
+      clear_mask <= apb_pwdata[15:0];
+      clear_status <= select_status;
+    end
+  end
+
+  // The core reset drops the request at once, so the core never sees a
+  // request left over from before its reset
+  assign clear_rst_n = apb_rst_n & core_rst_apb_n;
+
+  always_ff @(posedge clk_apb or negedge clear_rst_n) begin
+    if (!clear_rst_n) begin
+      clear_request <= 1'b0;
+    end else if (clear_start) begin
+      clear_request <= 1'b1;
+    end else if (clear_acknowledge_seen) begin
+      clear_request <= 1'b0;
+    end
+  end
+
+  mvc_sync u_clear_acknowledge_sync (
+    .clk   (clk_apb),
+    .rst_n (apb_rst_n),
+    .d     (clear_acknowledge),
+    .q     (clear_acknowledge_seen)
+  );
+
+  // Error clear, core side
+  mvc_sync u_clear_request_sync (
+    .clk   (clk_core),
+    .rst_n (core_rst_n),
+    .d     (clear_request),
+    .q     (clear_request_seen)
+  );
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clear_acknowledge <= 1'b0;
+    end else begin
+      clear_acknowledge <= clear_request_seen;
+    end
+  end
+
+  assign clear_now = clear_request_seen & ~clear_acknowledge;
+  assign core_clear_errors = clear_mask & {16{clear_now & ~clear_status}};
+  assign core_clear_axi_error = clear_mask[1] & clear_now & clear_status;
+
   // No held write lands while either copy is granted
   assert property (@(posedge clk_apb) disable iff (!apb_rst_n)
                    !write_landing || !(core_grant || video_grant));
diff -ru a/rtl/mvc_sched.sv b/rtl/mvc_sched.sv
--- a/rtl/mvc_sched.sv
+++ b/rtl/mvc_sched.sv
@@ -81,7 +81,8 @@
   input  logic [8:0]   comp_read_address,
 
   output logic [15:0]  input_valid,
-  output logic [15:0]  input_errors
+  output logic [15:0]  input_errors,
+  input  logic [15:0]  clear_errors
 );
 
   localparam logic [2:0] FREE  = 3'd0;
@@ -557,10 +558,14 @@
       burst_done   <= wb_burst_done;
       frame_first  <= wb_frame_first;
       error_pulse  <= vin_error;
-      input_errors <= input_errors | error_pulse;
+      input_errors <= (input_errors & ~clear_errors) | error_pulse;
     end
   end
 
+  // An error in the cycle of a clear keeps its bit
+  no_lost_error: assert property (@(posedge clk) disable iff (!rst_n)
+    error_pulse != 16'd0 |=> (input_errors & $past(error_pulse)) == $past(error_pulse));
+
   logic [3:0]  done_count [16];
   logic [15:0] first_pending;
   logic [2:0]  burst_issue [16];
diff -ru a/rtl/mvc_top.sv b/rtl/mvc_top.sv
--- a/rtl/mvc_top.sv
+++ b/rtl/mvc_top.sv
@@ -513,6 +513,8 @@
   logic [15:0]  input_valid;
   logic [15:0]  input_errors;
   logic         axi_error;
+  logic [15:0]  clear_errors;
+  logic         clear_axi_error;
   logic [15:0]  core_underrun_gray;
 
   mvc_sched u_sched (
@@ -584,7 +586,8 @@
     .comp_read_column  (comp_read_column),
     .comp_read_address (comp_read_address),
     .input_valid       (input_valid),
-    .input_errors      (input_errors)
+    .input_errors      (input_errors),
+    .clear_errors      (clear_errors)
   );
 
   // AXI4 master
@@ -653,7 +656,8 @@
     .b_valid           (b_valid),
     .b_input           (b_input),
     .b_last            (b_last),
-    .axi_error         (axi_error)
+    .axi_error         (axi_error),
+    .clear_axi_error   (clear_axi_error)
   );
 
   // Compositor
@@ -786,6 +790,8 @@
     .core_input_valid    (input_valid),
     .core_input_errors   (input_errors),
     .core_axi_error      (axi_error),
+    .core_clear_errors   (clear_errors),
+    .core_clear_axi_error (clear_axi_error),
     .core_underrun_gray  (core_underrun_gray),
     .video_locked        (locked),
     .video_underrun_gray (video_underrun_gray),
