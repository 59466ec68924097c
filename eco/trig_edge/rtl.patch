--- a/rtl/mkr_align.sv
+++ b/rtl/mkr_align.sv
@@ -23,6 +23,7 @@
   input  logic         trig_valid,
   input  logic [4:0]   trig_flags,
   input  logic [15:0]  trig_tag,
+  output logic         stream_open,
   output logic         rf_trig,
   output logic [4:0]   rf_trig_marker,
   output logic         ev_valid,
@@ -146,6 +147,7 @@
   // Decisions pause in the cycle of a frame open and the one after, while the readers
   // recompute their gap from the new next_start.
   assign channel_off = !chan_on || stopped;
+  assign stream_open = frame_open && !running;
   assign hold = frame_open || open_delayed;
 
   always_ff @(posedge clk) begin
--- a/rtl/mkr_regs.sv
+++ b/rtl/mkr_regs.sv
@@ -42,6 +42,7 @@
   output logic         cfg_now,
   output logic [1:0]   cfg_window,
   output logic [4:0]   cfg_trig_en,
+  output logic [4:0]   cfg_trig_edge,
   output logic [35:0]  cfg_marker,
   output logic [69:0]  cfg_thresh,
   input  logic         win_loaded,
@@ -116,6 +117,7 @@
 
   logic [1:0]  stage_window;
   logic [4:0]  stage_trig_en;
+  logic [4:0]  stage_trig_edge;
   logic [35:0] stage_marker;
   logic [69:0] stage_thresh;
 
@@ -244,7 +246,7 @@
       10'd4:  local_rdata = start_ts[31:0];
       10'd5:  local_rdata = {16'd0, start_ts[47:32]};
       10'd8:  local_rdata = {30'd0, stage_window};
-      10'd9:  local_rdata = {27'd0, stage_trig_en};
+      10'd9:  local_rdata = {22'd0, stage_trig_edge, stage_trig_en};
       10'd12: local_rdata = {23'd0, stage_marker[8:0]};
       10'd13: local_rdata = {23'd0, stage_marker[17:9]};
       10'd14: local_rdata = {23'd0, stage_marker[26:18]};
@@ -326,6 +328,7 @@
       start_ts      <= 48'd0;
       stage_window  <= 2'd0;
       stage_trig_en <= 5'd0;
+      stage_trig_edge <= 5'd0;
       stage_marker  <= 36'd0;
       stage_thresh  <= 70'd0;
     end else if (write_local) begin
@@ -334,7 +337,10 @@
         10'd4:  start_ts[31:0]       <= apb_pwdata;
         10'd5:  start_ts[47:32]      <= apb_pwdata[15:0];
         10'd8:  stage_window         <= apb_pwdata[1:0];
-        10'd9:  stage_trig_en        <= apb_pwdata[4:0];
+        10'd9: begin
+          stage_trig_en   <= apb_pwdata[4:0];
+          stage_trig_edge <= apb_pwdata[9:5];
+        end
         10'd12: stage_marker[8:0]    <= apb_pwdata[8:0];
         10'd13: stage_marker[17:9]   <= apb_pwdata[8:0];
         10'd14: stage_marker[26:18]  <= apb_pwdata[8:0];
@@ -505,6 +511,7 @@
       cfg_now        <= 1'b0;
       cfg_window     <= 2'd0;
       cfg_trig_en    <= 5'd0;
+      cfg_trig_edge  <= 5'd0;
       applied_window <= 2'd0;
     end else begin
       cfg_now <= !(input_busy || window_busy || fft_busy || trace_busy);
@@ -512,6 +519,7 @@
         cfg_pending <= 1'b1;
         cfg_window  <= stage_window;
         cfg_trig_en <= stage_trig_en;
+        cfg_trig_edge <= stage_trig_edge;
       end else if (cfg_pending && win_loaded && trace_loaded) begin
         cfg_pending    <= 1'b0;
         applied_window <= cfg_window;
--- a/rtl/mkr_trace.sv
+++ b/rtl/mkr_trace.sv
@@ -14,8 +14,11 @@
   input  logic [15:0]   cfg_tag,
   input  logic          cfg_now,
   input  logic [4:0]    cfg_trig_en,
+  input  logic [4:0]    cfg_trig_edge,
   input  logic [35:0]   cfg_marker,
   input  logic [69:0]   cfg_thresh,
+  input  logic          stream_open,
+  input  logic [15:0]   open_tag,
   output logic          trace_loaded,
   output logic          trig_valid,
   output logic [4:0]    trig_flags,
@@ -49,6 +52,7 @@
   logic [LN-1:0]  position;
   logic [LN-1:0]  bin;
   logic [4:0]     shadow_trig_en;
+  logic [4:0]     shadow_trig_edge;
   logic [35:0]    shadow_marker;
   logic [69:0]    shadow_thresh;
   logic [LN-1:0]  marker_bin [4];
@@ -64,6 +68,13 @@
   logic           decide;
   logic [13:0]    point_level [5];
   logic [8:0]     point_frequency [5];
+  logic [4:0]     over;
+  logic [4:0]     over_last;
+  logic [4:0]     over_before;
+  logic [15:0]    first_tag;
+  logic           first_pending;
+  logic           first_hit;
+  logic           frame_first;
   logic [4:0]     flags;
   logic [4:0]     phase_write;
   logic [11:0]    phase;
@@ -129,10 +140,12 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       shadow_trig_en <= '0;
+      shadow_trig_edge <= '0;
       shadow_marker <= '0;
       shadow_thresh <= '0;
     end else if (load) begin
       shadow_trig_en <= cfg_trig_en;
+      shadow_trig_edge <= cfg_trig_edge;
       shadow_marker <= cfg_marker;
       shadow_thresh <= cfg_thresh;
     end
@@ -216,8 +229,47 @@
     assign point_frequency[i + 1] = shadow_marker[9*i +: 9];
   end
 
+  // first frame of each stream, known by its tag at its last bin
+  // The pending mark is cleared by that bin, so that a tag that comes round again after 2^16
+  // frames is not taken for a first frame.
+  assign first_hit = first_pending && tag_in == first_tag;
+
+  always_ff @(posedge clk) begin
+    if (stream_open) begin
+      first_tag <= open_tag;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_pending <= 1'b0;
+      frame_first <= 1'b0;
+    end else begin
+      if (stream_open) begin
+        first_pending <= 1'b1;
+      end else if (f_valid && f_last && first_hit) begin
+        first_pending <= 1'b0;
+      end
+      if (f_valid && f_last) begin
+        frame_first <= first_hit;
+      end
+    end
+  end
+
+  // level and edge flags
   for (genvar p = 0; p < 5; p++) begin : g_flag
-    assign flags[p] = shadow_trig_en[p] && point_level[p] >= shadow_thresh[14*p +: 14];
+    assign over[p] = point_level[p] >= shadow_thresh[14*p +: 14];
+    assign over_before[p] = over_last[p] && !frame_first;
+    assign flags[p] = shadow_trig_en[p] && over[p] && !(shadow_trig_edge[p] && over_before[p]);
+  end
+
+  // over state of the last frame decided, kept for every point
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      over_last <= '0;
+    end else if (decide) begin
+      over_last <= over;
+    end
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/penpont_mkr.sv
+++ b/rtl/penpont_mkr.sv
@@ -146,6 +146,8 @@
   logic        cfg_now;
   logic [1:0]  cfg_window;
   logic [4:0]  cfg_trig_en;
+  logic [4:0]  cfg_trig_edge;
+  logic        stream_open;
   logic [35:0] cfg_marker;
   logic [69:0] cfg_thresh;
   logic        win_loaded;
@@ -414,9 +416,12 @@
     .cfg_pending  (cfg_pending),
     .cfg_tag      (cfg_tag),
     .cfg_now      (cfg_now),
-    .cfg_trig_en  (cfg_trig_en),
+    .cfg_trig_en   (cfg_trig_en),
+    .cfg_trig_edge (cfg_trig_edge),
     .cfg_marker   (cfg_marker),
     .cfg_thresh   (cfg_thresh),
+    .stream_open  (stream_open),
+    .open_tag     (open_tag),
     .trace_loaded (trace_loaded),
     .trig_valid   (trig_valid),
     .trig_flags   (trig_flags),
@@ -446,6 +451,7 @@
     .trig_valid         (trig_valid),
     .trig_flags         (trig_flags),
     .trig_tag           (res_tag),
+    .stream_open        (stream_open),
     .rf_trig            (rf_trig),
     .rf_trig_marker     (rf_trig_marker),
     .acq_fifo_data      (acq_fifo_data),
@@ -569,6 +575,7 @@
     .cfg_now           (cfg_now),
     .cfg_window        (cfg_window),
     .cfg_trig_en       (cfg_trig_en),
+    .cfg_trig_edge     (cfg_trig_edge),
     .cfg_marker        (cfg_marker),
     .cfg_thresh        (cfg_thresh),
     .win_loaded        (win_loaded),
