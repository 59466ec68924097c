diff -ruN a/rtl/mkr_input.sv b/rtl/mkr_input.sv
--- a/rtl/mkr_input.sv	2026-12-25 12:01:15.673017647 +0000
+++ b/rtl/mkr_input.sv	2026-12-25 12:01:46.072866777 +0000
@@ -64,12 +64,19 @@
   wire broken = intake_on && chan_on && (slip || gap);
   wire take   = start || (intake_on && chan_on && port_valid && !slip);
 
+  logic          read_seen;
+
   wire opening = take && (position[WA-1:0] == '0);
   wire closing = take && (position[WA-1:0] == '1) && (warm || position[LN-1]);
 
   // the frame before the one opening is read from here on
   wire read_start = opening && (warm || position[LN-1]);
 
+  // The trace unit takes a frame whose tag follows the last frame read as one of the same stream. After 2^16
+  // frames opened and not read, the next stream's first tag would follow it, so that tag is skipped while the
+  // input waits for the stream start.
+  wire tag_skip = armed && read_seen && next_tag == smp_tag + 16'd1;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       chan_prev   <= 1'b0;
@@ -120,6 +127,7 @@
       position     <= '0;
       warm         <= 1'b0;
       next_tag     <= '0;
+      read_seen    <= 1'b0;
       frame_open   <= 1'b0;
       frame_done   <= 1'b0;
       sample_count <= '0;
@@ -140,10 +148,14 @@
         warm <= 1'b1;
       end
 
-      if (opening) begin
+      if (opening || tag_skip) begin
         next_tag <= next_tag + 16'd1;
       end
 
+      if (read_start) begin
+        read_seen <= 1'b1;
+      end
+
       if (take) begin
         sample_count[23:0] <= sample_count[23:0] + 24'd1;
         if (sample_count[23:0] == '1) begin
diff -ruN a/rtl/mkr_record.sv b/rtl/mkr_record.sv
--- a/rtl/mkr_record.sv	2026-12-25 12:01:15.673266614 +0000
+++ b/rtl/mkr_record.sv	2026-12-25 12:01:46.072568558 +0000
@@ -62,7 +62,7 @@
   logic          lost_any;
   logic          lost_flag;
   logic [1:0]    lost_step;
-  logic          launched;
+  logic [1:0]    frames_step;
 
   logic          req;
   logic          ack;
@@ -193,7 +193,7 @@
     if (rst_rf) begin
       lost_flag <= 1'b0;
       lost_step <= '0;
-      launched <= 1'b0;
+      frames_step <= '0;
       cnt_rec_lost <= '0;
       cnt_frames <= '0;
     end else begin
@@ -203,11 +203,10 @@
         lost_flag <= 1'b0;
       end
       lost_step <= 2'(lost_join) + 2'(lost_queue) + 2'(lost_cross);
-      launched <= launch;
+      // a record dropped before the crossing is a frame too; one lost in the crossing was counted at its launch
+      frames_step <= 2'(launch) + 2'(lost_join) + 2'(lost_queue);
       cnt_rec_lost <= cnt_rec_lost + 16'(lost_step);
-      if (launched) begin
-        cnt_frames <= cnt_frames + 16'd1;
-      end
+      cnt_frames <= cnt_frames + 16'(frames_step);
     end
   end
 
diff -ruN a/rtl/mkr_regs.sv b/rtl/mkr_regs.sv
--- a/rtl/mkr_regs.sv	2026-12-25 12:01:15.674245560 +0000
+++ b/rtl/mkr_regs.sv	2026-12-25 12:01:46.073214960 +0000
@@ -110,6 +110,7 @@
   logic        refused;
   logic        access_rf;
   logic        access_mem;
+  logic        reissue_rf;
   logic        launch_rf;
   logic        launch_mem;
   logic        write_local;
@@ -142,6 +143,7 @@
   logic        serving;
   logic [31:0] rf_answer;
   logic [1:0]  applied_window;
+  logic        applied_loaded;
   logic [1:0]  target_window;
   logic        window_held;
   logic        rf_free;
@@ -265,7 +267,9 @@
   // apb transfer
   // a crossing reset sends a transfer waiting on it back to idle; the master still holds
   // its access phase, so the transfer is issued again once the crossing is released
-  assign launch_rf   = apb_state == APB_IDLE && apb_psel && access_rf && !rst_apb_rf;
+  // The transfer issued again keeps the decision that it was first given, because rst_rf_n returns the committed
+  // window that refusal reads to the reset configuration's.
+  assign launch_rf   = apb_state == APB_IDLE && apb_psel && (access_rf || reissue_rf) && !rst_apb_rf;
   assign launch_mem  = apb_state == APB_IDLE && apb_psel && access_mem && !rst_apb_mem;
   assign write_local = apb_state == APB_DONE && apb_psel && apb_penable && apb_pwrite && !apb_pslverr;
 
@@ -282,7 +286,7 @@
             apb_state <= APB_WAIT_RF;
           end else if (launch_mem) begin
             apb_state <= APB_WAIT_MEM;
-          end else if (apb_psel && !access_rf && !access_mem) begin
+          end else if (apb_psel && !access_rf && !access_mem && !reissue_rf) begin
             apb_state   <= APB_DONE;
             apb_pready  <= 1'b1;
             apb_pslverr <= refused;
@@ -321,6 +325,16 @@
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (rst_apb) begin
+      reissue_rf <= 1'b0;
+    end else if (apb_state == APB_WAIT_RF && rst_apb_rf) begin
+      reissue_rf <= 1'b1;
+    end else if (launch_rf) begin
+      reissue_rf <= 1'b0;
+    end
+  end
+
   // control and staging registers
   always_ff @(posedge pclk) begin
     if (rst_apb) begin
@@ -409,12 +423,13 @@
   end
 
   // table hold rules
+  // the reset configuration holds no window, so a write that waited across rst_rf_n is carried out
   assign target_window = window_of(bridge_addr[7:0]);
 
   always_comb begin
     if (rf_on) begin
       window_held = (win_in_use && (win_active & WINDOW_MASK) == target_window)
-                 || (applied_window & WINDOW_MASK) == target_window;
+                 || (applied_loaded && (applied_window & WINDOW_MASK) == target_window);
     end else begin
       window_held = input_busy || window_busy;
     end
@@ -513,6 +528,7 @@
       cfg_trig_en    <= 5'd0;
       cfg_trig_edge  <= 5'd0;
       applied_window <= 2'd0;
+      applied_loaded <= 1'b0;
     end else begin
       cfg_now <= !(input_busy || window_busy || fft_busy || trace_busy);
       if (start_commit) begin
@@ -523,6 +539,7 @@
       end else if (cfg_pending && win_loaded && trace_loaded) begin
         cfg_pending    <= 1'b0;
         applied_window <= cfg_window;
+        applied_loaded <= 1'b1;
       end
     end
   end
