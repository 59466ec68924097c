diff -ruN a/rtl/mkr_record.sv b/rtl/mkr_record.sv
--- a/rtl/mkr_record.sv
+++ b/rtl/mkr_record.sv
@@ -158,15 +158,19 @@
   // join by the number of the complete frame
   // Both halves carry the alignment unit's count of complete frames, which frames that open and are never read do
   // not advance. Results whose event fields were dropped at the full queue are released uncounted, since the drop
-  // was counted. Event fields without results count as a lost record. Both halves wait out a crossing reset.
-  assign join_ready = res_held && queue_count != '0 && !rst_cross_rf;
+  // was counted. Event fields without results count as a lost record. The join runs in a crossing reset too, so
+  // that neither half waits while frames complete and the held number and the head's stay within a few frames of
+  // each other, which bit 15 of their difference orders. In the reset a matched pair stays in place: the next
+  // frame's results replace it and its event fields count as a lost record, and the last pair of the reset launches
+  // after the release.
+  assign join_ready = res_held && queue_count != '0;
   assign seq_gap = res_seq_held - head_seq;
   assign seq_match = res_seq_held == head_seq;
   assign event_older = !seq_match && !seq_gap[15];
   assign res_older = !seq_match && seq_gap[15];
-  assign pop = join_ready && (seq_match || event_older);
-  assign res_release = join_ready && (seq_match || res_older);
-  assign record_ready = join_ready && seq_match;
+  assign pop = join_ready && ((seq_match && !rst_cross_rf) || event_older);
+  assign res_release = join_ready && ((seq_match && !rst_cross_rf) || res_older);
+  assign record_ready = join_ready && seq_match && !rst_cross_rf;
 
   // held record and request
   assign idle = !req && !ack_sync;
@@ -190,7 +194,7 @@
   end
 
   // losses
-  assign lost_join = join_ready && (event_older || (seq_match && !idle));
+  assign lost_join = join_ready && (event_older || (record_ready && !idle));
   assign lost_queue = ev_valid && queue_full;
   assign lost_cross = rst_cross_rf && req && !ack_sync;
   assign lost_any = lost_join || lost_queue || lost_cross;
