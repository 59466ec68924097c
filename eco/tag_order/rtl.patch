diff -ruN a/rtl/mkr_align.sv b/rtl/mkr_align.sv
--- a/rtl/mkr_align.sv
+++ b/rtl/mkr_align.sv
@@ -25,8 +25,10 @@
   input  logic [15:0]  trig_tag,
   output logic         rf_trig,
   output logic [4:0]   rf_trig_marker,
+  output logic         res_keep,
+  output logic [15:0]  res_seq,
   output logic         ev_valid,
-  output logic [15:0]  ev_tag,
+  output logic [15:0]  ev_seq,
   output logic [47:0]  ev_start,
   output logic [23:0]  ev_fields,
   output logic [1:0]   ev_late,
@@ -39,8 +41,11 @@
   output logic         align_busy
 );
 
-  logic [15:0] last_done_tag;
-  logic [15:0] done_distance;
+  logic [15:0] done_count;
+  logic [3:0]  done_held;
+  logic [13:0] done_tag_high [4];
+  logic [15:0] done_seq [4];
+  logic [1:0]  trig_slot;
   logic        trig_complete;
 
   localparam logic [47:0] HOP = 48'(FFT_POINTS / 2);
@@ -309,7 +314,7 @@
 
   always_ff @(posedge clk) begin
     if (emit) begin
-      ev_tag <= emit_tag;
+      ev_seq <= done_seq[emit_slot];
       ev_start <= close_start;
       ev_fields <= {field_count[1][emit_slot], field_offset[1][emit_slot], field_valid[1][emit_slot],
                     field_count[0][emit_slot], field_offset[0][emit_slot], field_valid[0][emit_slot]};
@@ -317,19 +322,52 @@
     end
   end
 
-  // last complete frame
-  // a frame cut off by a stop still runs through the FFT and the trace unit whole, so its
-  // decision is dropped here unless the frame was reported complete
+  // complete frames awaiting their decision, by slot
+  // Each complete frame is numbered in done_count, which counts complete frames only, and keeps its tag until the
+  // trace unit decides it. A decided frame is complete when its slot holds its tag. A frame cut off by a stop has no
+  // frame_done, so its slot holds no tag of its own. Frames that open and are never read change nothing here, so
+  // neither the decision nor the numbers depend on how many frames opened between two streams. A slot is written
+  // again only by the frame four completions later, long after this frame's decision.
   always_ff @(posedge clk) begin
     if (rst) begin
-      last_done_tag <= 16'hffff;
-    end else if (frame_done) begin
-      last_done_tag <= done_tag;
+      done_count <= '0;
+      done_held <= '0;
+    end else begin
+      if (trig_valid && trig_complete) begin
+        done_held[trig_slot] <= 1'b0;
+      end
+      if (frame_done) begin
+        done_count <= done_count + 16'd1;
+        done_held[done_tag[1:0]] <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (frame_done) begin
+      done_tag_high[done_tag[1:0]] <= done_tag[15:2];
+      done_seq[done_tag[1:0]] <= done_count;
+    end
+  end
+
+  assign trig_slot = trig_tag[1:0];
+  assign trig_complete = done_held[trig_slot] && done_tag_high[trig_slot] == trig_tag[15:2];
+
+  // The record unit takes the results of complete frames only, under the number of their event fields. The trace
+  // unit gives a frame's results after its decision and before the next one.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      res_keep <= 1'b0;
+    end else if (trig_valid) begin
+      res_keep <= trig_complete;
     end
   end
 
-  assign done_distance = last_done_tag - trig_tag;
-  assign trig_complete = !done_distance[15];
+  always_ff @(posedge clk) begin
+    if (trig_valid) begin
+      res_seq <= done_seq[trig_slot];
+    end
+  end
 
   // rf trigger output
   always_ff @(posedge clk) begin
diff -ruN a/rtl/mkr_record.sv b/rtl/mkr_record.sv
--- a/rtl/mkr_record.sv
+++ b/rtl/mkr_record.sv
@@ -7,12 +7,13 @@
   input  logic          rst_cross_mem,
   input  logic          test_mode,
   input  logic          res_valid,
-  input  logic [15:0]   res_tag,
+  input  logic          res_keep,
+  input  logic [15:0]   res_seq,
   input  logic [4:0]    res_flags,
   input  logic [174:0]  res_triples,
   input  logic          res_cfg_new,
   input  logic          ev_valid,
-  input  logic [15:0]   ev_tag,
+  input  logic [15:0]   ev_seq,
   input  logic [47:0]   ev_start,
   input  logic [23:0]   ev_fields,
   input  logic [1:0]    ev_late,
@@ -29,18 +30,19 @@
   output logic [15:0]   cnt_rec_written
 );
 
+  logic          res_take;
   logic          res_held;
-  logic [15:0]   res_tag_held;
+  logic [15:0]   res_seq_held;
   logic [4:0]    res_flags_held;
   logic [174:0]  res_triples_held;
   logic          res_cfg_held;
 
-  logic [15:0]   queue_tag    [4];
+  logic [15:0]   queue_seq    [4];
   logic [47:0]   queue_start  [4];
   logic [23:0]   queue_fields [4];
   logic [1:0]    queue_late   [4];
   logic [1:0]    queue_head;
-  logic [15:0]   head_tag;
+  logic [15:0]   head_seq;
   logic [1:0]    queue_tail;
   logic [2:0]    queue_count;
   logic          queue_full;
@@ -48,8 +50,8 @@
   logic          pop;
 
   logic          join_ready;
-  logic [15:0]   tag_gap;
-  logic          tag_match;
+  logic [15:0]   seq_gap;
+  logic          seq_match;
   logic          event_older;
   logic          res_older;
   logic          res_release;
@@ -91,11 +93,15 @@
   logic [255:0]  out_data;
   logic          beat_accept;
 
-  // clk_rf side: trace results, one frame held
+  // clk_rf side: trace results of complete frames, one frame held
+  // The results of a frame that a stop cut off are not taken, without counting a lost record, since that frame has
+  // no event fields.
+  assign res_take = res_valid && res_keep;
+
   always_ff @(posedge clk_rf_t) begin
     if (rst_rf) begin
       res_held <= 1'b0;
-    end else if (res_valid) begin
+    end else if (res_take) begin
       res_held <= 1'b1;
     end else if (res_release) begin
       res_held <= 1'b0;
@@ -103,8 +109,8 @@
   end
 
   always_ff @(posedge clk_rf_t) begin
-    if (res_valid) begin
-      res_tag_held <= res_tag;
+    if (res_take) begin
+      res_seq_held <= res_seq;
       res_flags_held <= res_flags;
       res_triples_held <= res_triples;
       res_cfg_held <= res_cfg_new;
@@ -131,35 +137,36 @@
     end
   end
 
-  // copy of the head entry's tag, to keep the entry select out of the join
+  // copy of the head entry's number, to keep the entry select out of the join
   always_ff @(posedge clk_rf_t) begin
     if (push && (queue_count == 3'd0 || (queue_count == 3'd1 && pop))) begin
-      head_tag <= ev_tag;
+      head_seq <= ev_seq;
     end else if (pop) begin
-      head_tag <= queue_tag[queue_head + 2'd1];
+      head_seq <= queue_seq[queue_head + 2'd1];
     end
   end
 
   always_ff @(posedge clk_rf_t) begin
     if (push) begin
-      queue_tag[queue_tail] <= ev_tag;
+      queue_seq[queue_tail] <= ev_seq;
       queue_start[queue_tail] <= ev_start;
       queue_fields[queue_tail] <= ev_fields;
       queue_late[queue_tail] <= ev_late;
     end
   end
 
-  // join by tag
-  // Results without event fields are dropped uncounted, because their frame was discarded.
-  // Event fields without results count as a lost record. Both halves wait out a crossing reset.
+  // join by the number of the complete frame
+  // Both halves carry the alignment unit's count of complete frames, which frames that open and are never read do
+  // not advance. Results whose event fields were dropped at the full queue are released uncounted, since the drop
+  // was counted. Event fields without results count as a lost record. Both halves wait out a crossing reset.
   assign join_ready = res_held && queue_count != '0 && !rst_cross_rf;
-  assign tag_gap = res_tag_held - head_tag;
-  assign tag_match = res_tag_held == head_tag;
-  assign event_older = !tag_match && !tag_gap[15];
-  assign res_older = !tag_match && tag_gap[15];
-  assign pop = join_ready && (tag_match || event_older);
-  assign res_release = join_ready && (tag_match || res_older);
-  assign record_ready = join_ready && tag_match;
+  assign seq_gap = res_seq_held - head_seq;
+  assign seq_match = res_seq_held == head_seq;
+  assign event_older = !seq_match && !seq_gap[15];
+  assign res_older = !seq_match && seq_gap[15];
+  assign pop = join_ready && (seq_match || event_older);
+  assign res_release = join_ready && (seq_match || res_older);
+  assign record_ready = join_ready && seq_match;
 
   // held record and request
   assign idle = !req && !ack_sync;
@@ -183,12 +190,12 @@
   end
 
   // losses
-  assign lost_join = join_ready && (event_older || (tag_match && !idle));
+  assign lost_join = join_ready && (event_older || (seq_match && !idle));
   assign lost_queue = ev_valid && queue_full;
   assign lost_cross = rst_cross_rf && req && !ack_sync;
   assign lost_any = lost_join || lost_queue || lost_cross;
 
-  // counters are added one cycle late to keep the tag compare out of their paths
+  // counters are added one cycle late to keep the number compare out of their paths
   always_ff @(posedge clk_rf_t) begin
     if (rst_rf) begin
       lost_flag <= 1'b0;
diff -ruN a/rtl/penpont_mkr.sv b/rtl/penpont_mkr.sv
--- a/rtl/penpont_mkr.sv
+++ b/rtl/penpont_mkr.sv
@@ -127,7 +127,9 @@
 
   // event fields
   logic        ev_valid;
-  logic [15:0] ev_tag;
+  logic [15:0] ev_seq;
+  logic        res_keep;
+  logic [15:0] res_seq;
   logic [47:0] ev_start;
   logic [23:0] ev_fields;
   logic [1:0]  ev_late;
@@ -456,8 +458,10 @@
     .dig_fifo_data      (dig_fifo_data),
     .dig_fifo_wptr_gray (dig_fifo_wptr_gray),
     .dig_fifo_rptr_gray (dig_fifo_rptr_gray),
+    .res_keep           (res_keep),
+    .res_seq            (res_seq),
     .ev_valid           (ev_valid),
-    .ev_tag             (ev_tag),
+    .ev_seq             (ev_seq),
     .ev_start           (ev_start),
     .ev_fields          (ev_fields),
     .ev_late            (ev_late),
@@ -479,12 +483,13 @@
     .rst_cross_mem     (rst_mem_rf),
     .test_mode         (test_mode),
     .res_valid         (res_valid),
-    .res_tag           (res_tag),
+    .res_keep          (res_keep),
+    .res_seq           (res_seq),
     .res_flags         (res_flags),
     .res_triples       (res_triples),
     .res_cfg_new       (res_cfg_new),
     .ev_valid          (ev_valid),
-    .ev_tag            (ev_tag),
+    .ev_seq            (ev_seq),
     .ev_start          (ev_start),
     .ev_fields         (ev_fields),
     .ev_late           (ev_late),
