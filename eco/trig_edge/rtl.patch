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
@@ -14,6 +14,7 @@
   input  logic [15:0]   cfg_tag,
   input  logic          cfg_now,
   input  logic [4:0]    cfg_trig_en,
+  input  logic [4:0]    cfg_trig_edge,
   input  logic [35:0]   cfg_marker,
   input  logic [69:0]   cfg_thresh,
   output logic          trace_loaded,
@@ -49,6 +50,7 @@
   logic [LN-1:0]  position;
   logic [LN-1:0]  bin;
   logic [4:0]     shadow_trig_en;
+  logic [4:0]     shadow_trig_edge;
   logic [35:0]    shadow_marker;
   logic [69:0]    shadow_thresh;
   logic [LN-1:0]  marker_bin [4];
@@ -64,6 +66,12 @@
   logic           decide;
   logic [13:0]    point_level [5];
   logic [8:0]     point_frequency [5];
+  logic [4:0]     over;
+  logic [4:0]     over_last;
+  logic [4:0]     over_before;
+  logic           tag_seen;
+  logic           first_hit;
+  logic           frame_first;
   logic [4:0]     flags;
   logic [4:0]     phase_write;
   logic [11:0]    phase;
@@ -129,10 +137,12 @@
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
@@ -216,8 +226,35 @@
     assign point_frequency[i + 1] = shadow_marker[9*i +: 9];
   end
 
+  // first frame of each stream
+  // The frames of one stream reach this unit with consecutive tags. The last frame opened in a
+  // stream is never read, so the first frame of the next stream comes at least two tags on.
+  assign first_hit = !tag_seen || tag_in != tag_done + 16'd1;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tag_seen <= 1'b0;
+      frame_first <= 1'b0;
+    end else if (f_valid && f_last) begin
+      tag_seen <= 1'b1;
+      frame_first <= first_hit;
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
@@ -146,6 +146,7 @@
   logic        cfg_now;
   logic [1:0]  cfg_window;
   logic [4:0]  cfg_trig_en;
+  logic [4:0]  cfg_trig_edge;
   logic [35:0] cfg_marker;
   logic [69:0] cfg_thresh;
   logic        win_loaded;
@@ -414,7 +415,8 @@
     .cfg_pending  (cfg_pending),
     .cfg_tag      (cfg_tag),
     .cfg_now      (cfg_now),
-    .cfg_trig_en  (cfg_trig_en),
+    .cfg_trig_en   (cfg_trig_en),
+    .cfg_trig_edge (cfg_trig_edge),
     .cfg_marker   (cfg_marker),
     .cfg_thresh   (cfg_thresh),
     .trace_loaded (trace_loaded),
@@ -569,6 +571,7 @@
     .cfg_now           (cfg_now),
     .cfg_window        (cfg_window),
     .cfg_trig_en       (cfg_trig_en),
+    .cfg_trig_edge     (cfg_trig_edge),
     .cfg_marker        (cfg_marker),
     .cfg_thresh        (cfg_thresh),
     .win_loaded        (win_loaded),
