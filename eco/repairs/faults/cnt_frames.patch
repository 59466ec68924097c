deliberate test bug: CNT_FRAMES counts only the records handed to the crossing

--- a/eco/repairs/rtl.patch
+++ b/eco/repairs/rtl.patch
@@ -72,7 +72,7 @@
        lost_step <= 2'(lost_join) + 2'(lost_queue) + 2'(lost_cross);
 -      launched <= launch;
 +      // a record dropped before the crossing is a frame too; one lost in the crossing was counted at its launch
-+      frames_step <= 2'(launch) + 2'(lost_join) + 2'(lost_queue);
++      frames_step <= 2'(launch);
        cnt_rec_lost <= cnt_rec_lost + 16'(lost_step);
 -      if (launched) begin
 -        cnt_frames <= cnt_frames + 16'd1;
