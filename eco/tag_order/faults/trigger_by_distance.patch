deliberate test bug: a decided frame is complete when its tag is at or before the last complete frame's

--- a/eco/tag_order/rtl.patch
+++ b/eco/tag_order/rtl.patch
@@ -36,7 +36,7 @@
        ev_start <= close_start;
        ev_fields <= {field_count[1][emit_slot], field_offset[1][emit_slot], field_valid[1][emit_slot],
                      field_count[0][emit_slot], field_offset[0][emit_slot], field_valid[0][emit_slot]};
-@@ -317,19 +322,52 @@
+@@ -317,9 +322,37 @@
      end
    end
  
@@ -49,11 +49,8 @@
 +  // frame_done, so its slot holds no tag of its own. Frames that open and are never read change nothing here, so
 +  // neither the decision nor the numbers depend on how many frames opened between two streams. A slot is written
 +  // again only by the frame four completions later, long after this frame's decision.
-   always_ff @(posedge clk) begin
-     if (rst) begin
--      last_done_tag <= 16'hffff;
--    end else if (frame_done) begin
--      last_done_tag <= done_tag;
++  always_ff @(posedge clk) begin
++    if (rst) begin
 +      done_count <= '0;
 +      done_held <= '0;
 +    end else begin
@@ -75,8 +72,19 @@
 +  end
 +
 +  assign trig_slot = trig_tag[1:0];
-+  assign trig_complete = done_held[trig_slot] && done_tag_high[trig_slot] == trig_tag[15:2];
-+
++  logic [15:0] last_done_tag;
++  logic [15:0] done_distance;
+   always_ff @(posedge clk) begin
+     if (rst) begin
+       last_done_tag <= 16'hffff;
+@@ -327,10 +360,25 @@
+       last_done_tag <= done_tag;
+     end
+   end
+-
+   assign done_distance = last_done_tag - trig_tag;
+   assign trig_complete = !done_distance[15];
+ 
 +  // The record unit takes the results of complete frames only, under the number of their event fields. The trace
 +  // unit gives a frame's results after its decision and before the next one.
 +  always_ff @(posedge clk) begin
@@ -84,19 +92,18 @@
 +      res_keep <= 1'b0;
 +    end else if (trig_valid) begin
 +      res_keep <= trig_complete;
-     end
-   end
- 
--  assign done_distance = last_done_tag - trig_tag;
--  assign trig_complete = !done_distance[15];
++    end
++  end
++
 +  always_ff @(posedge clk) begin
 +    if (trig_valid) begin
 +      res_seq <= done_seq[trig_slot];
 +    end
 +  end
- 
++
    // rf trigger output
    always_ff @(posedge clk) begin
+     if (rst) begin
 diff -ruN a/rtl/mkr_record.sv b/rtl/mkr_record.sv
 --- a/rtl/mkr_record.sv
 +++ b/rtl/mkr_record.sv
