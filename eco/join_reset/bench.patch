diff -ruN a/tb/penpont_mkr_tb.sv b/tb/penpont_mkr_tb.sv
--- a/tb/penpont_mkr_tb.sv
+++ b/tb/penpont_mkr_tb.sv
@@ -385,6 +385,8 @@
   int segment_base = 0;
   int segment_limit = 0;
   int segment_driven = 0;
+  // a segment whose samples repeat with this period drives them again from its base
+  int segment_period = 0;
 
   task automatic link_step(input int link, input logic reset_n, input logic ready,
                            inout logic valid, inout logic [47:0] timestamp);
@@ -466,7 +468,7 @@
     if (!driven) begin
       if (segment_driven < segment_limit) begin
         rf_iq_valid = 1'b1;
-        rf_iq_data = sample_memory[segment_base + segment_driven];
+        rf_iq_data = sample_memory[segment_base + (segment_period > 0 ? segment_driven % segment_period : segment_driven)];
         if (segment_driven >= N - 1 && (segment_driven - (N - 1)) % HOP == 0
             && current_segment >= 0 && (segment_driven - (N - 1)) / HOP < FRAMES)
           frame_last_edge[current_segment][(segment_driven - (N - 1)) / HOP] = rf_edge + 1;
@@ -1431,8 +1433,56 @@
                     "CNT_REC_WRITTEN after rst_mem_n across records");
     // records lost before the ring count as frames
     expect_register(REG_CNT_FRAMES, 32'(param("mem_span_frames")), '1, "CNT_FRAMES after rst_mem_n across records");
+
+    // rst_mem_n held while more than 2^15 frames complete, in one stream whose samples repeat every N/2
+    commit_config("cfg_q");
+    channel_on(7);
+    segment_period = param_int("s7_period");
+    start_stream(param_int("s7_count"), 0);
+    wait_driven(param_int("long_reset_at"));
+    repeat (param_int("long_delay")) @(posedge clk_rf);
+    rst_mem_n = 1'b0;
+    // the links carry no event and clk_mem's side stays in reset, so their clocks stop once the reset has reached
+    // clk_mem's logic; they would double the cost of the hold
+    #100.0;
+    clocks_paused = 1'b1;
+    wait_driven(param_int("long_release_at") - HOP);
+    clocks_paused = 1'b0;
+    wait_driven(param_int("long_release_at"));
+    repeat (param_int("long_delay")) @(posedge clk_rf);
+    rst_mem_n = 1'b1;
+    switch_off_when(param_int("s7_off"));
+    wait_driven(param_int("s7_count"));
+    segment_period = 0;
+    lost_first = param_int("long_lost_first");
+    lost_count = param_int("long_lost_count");
+    for (int k = 0; k < param_int("long_frames"); k++)
+      if (k < lost_first || k >= lost_first + lost_count)
+        expect_record(long_record(k, k == lost_first + lost_count),
+                      $sformatf("rst_mem_n held over %0d frames, segment 7 frame %0d", lost_count + 1, k));
+    expect_no_record(1000.0, "after rst_mem_n held over 2^15 frames");
+    expect_register(COUNTER_ADDRESS[8], 32'(param("long_rec_lost")), '1,
+                    "CNT_REC_LOST after rst_mem_n held over 2^15 frames");
+    expect_register(COUNTER_ADDRESS[12], 32'(param("long_rec_written")), '1,
+                    "CNT_REC_WRITTEN after rst_mem_n held over 2^15 frames");
+    expect_register(REG_CNT_FRAMES, 32'(param("long_frames_counted")), '1,
+                    "CNT_FRAMES after rst_mem_n held over 2^15 frames");
   endtask
 
+  // Segment 7's record of frame k: the case holds the first records, and every later frame has the last of them
+  // with its own timestamp. Bit 80 is set in the first record after the losses.
+  function automatic logic [255:0] long_record(int frame, bit after_loss);
+    logic [255:0] record;
+    if (frame < param_int("s7_frames")) begin
+      record = file_record("s7", frame);
+    end else begin
+      record = file_record("s7", param_int("s7_frames") - 1);
+      record[47:0] = 48'(param("s7_start") + 64'(frame) * 64'(HOP));
+    end
+    record[80] = after_loss;
+    return record;
+  endfunction
+
   task automatic run_reset_all();
     longint kill;
     int driven;
@@ -2320,7 +2370,7 @@
     clock_phase[2] = PERIOD_DIG * random_fraction();
     clock_phase[3] = PERIOD_MEM * random_fraction();
     clock_phase[4] = PERIOD_APB * random_fraction();
-    case_folder = {"build/penpont_mkr_wide_tag/src/tests/cases/", test, "/"};
+    case_folder = {"build/penpont_mkr_wide_join/src/tests/cases/", test, "/"};
     load_case();
     fork
       begin
