deliberate test bug: the record join waits out a crossing reset again, as in release 1.5

--- a/eco/join_reset/rtl.patch
+++ b/eco/join_reset/rtl.patch
@@ -12,7 +12,7 @@
 +  // each other, which bit 15 of their difference orders. In the reset a matched pair stays in place: the next
 +  // frame's results replace it and its event fields count as a lost record, and the last pair of the reset launches
 +  // after the release.
-+  assign join_ready = res_held && queue_count != '0;
++  assign join_ready = res_held && queue_count != '0 && !rst_cross_rf;
    assign seq_gap = res_seq_held - head_seq;
    assign seq_match = res_seq_held == head_seq;
    assign event_older = !seq_match && !seq_gap[15];
