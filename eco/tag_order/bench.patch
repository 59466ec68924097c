diff -ruN a/tb/penpont_mkr_tb.sv b/tb/penpont_mkr_tb.sv
--- a/tb/penpont_mkr_tb.sv
+++ b/tb/penpont_mkr_tb.sv
@@ -1922,6 +1922,74 @@
     check_counters();
   endtask
 
+  // Frames of two streams with 2^15 frames opened and not read between them, each stream ending in a break. Segment 3
+  // breaks after 3.5 N/2 samples: frames 0 and 1 are complete, frame 2 is read and discarded and frame 3 is never
+  // read. Segment 4's only complete frame then follows a discarded frame's results. Segment 6 breaks after frame 2's
+  // last sample with every point over in level mode, and segment 7's only read frame is discarded.
+  task automatic streams_apart();
+    longint discarded_start;
+    int pulses;
+    logic [4:0] marker;
+
+    // a complete frame's record after a discarded frame's results
+    commit_config("cfg_t");
+    channel_on(3);
+    start_stream(param_int("s3_count"), 0);
+    wait_driven(param_int("s3_count"));
+    reg_write(REG_CTRL, 32'h0);
+    expect_segment(3, 0, param_int("s3_frames"));
+    register_segment(3, param_int("s3_frames"), NEVER);
+    expect_no_record(1000.0, "after segment 3, whose frame 2 is discarded");
+    // the links and the record stream have nothing to do here, and their clocks would double the cost of the loop
+    clocks_paused = 1'b1;
+    open_lone_frames(param_int("lone_streams"));
+    clocks_paused = 1'b0;
+    channel_on(4);
+    start_stream(param_int("s4_count"), 0);
+    wait_driven(param_int("s4_count"));
+    reg_write(REG_CTRL, 32'h0);
+    for (int k = 0; k < param_int("s4_frames"); k++)
+      expect_record(file_record("s4", k), $sformatf("complete frame after a discarded frame and %0d unread frames, %s %0d",
+                                                    param_int("lone_streams"), "segment 4 frame", k));
+    register_segment(4, param_int("s4_frames"), NEVER);
+    expect_no_record(1000.0, "after segment 4");
+    expect_register(COUNTER_ADDRESS[8], 32'h0, '1, "CNT_REC_LOST after segment 4");
+    plain_segment(5);
+    expect_no_record(1000.0, "after segment 5");
+
+    // a discarded frame's decision, with every point over in level mode
+    commit_config("cfg_l");
+    channel_on(6);
+    start_stream(param_int("s6_count"), 0);
+    wait_driven(param_int("s6_count"));
+    reg_write(REG_CTRL, 32'h0);
+    expect_segment(6, 0, param_int("s6_frames"));
+    register_segment(6, param_int("s6_frames"), NEVER);
+    expect_no_record(1000.0, "after segment 6");
+    clocks_paused = 1'b1;
+    open_lone_frames(param_int("lone_streams"));
+    clocks_paused = 1'b0;
+    channel_on(7);
+    discarded_start = rf_edge;
+    start_stream(param_int("s7_count"), 0);
+    wait_driven(param_int("s7_count"));
+    reg_write(REG_CTRL, 32'h0);
+    expect_no_record(2000.0, "of segment 7, whose only read frame is discarded");
+    pulses = 0;
+    marker = '0;
+    foreach (pulse_edge[i]) begin
+      if (pulse_edge[i] > discarded_start) begin
+        pulses++;
+        marker = pulse_marker[i];
+      end
+    end
+    if (pulses != 0)
+      fail($sformatf("discarded frame after %0d unread frames: %0d rf_trig pulses for segment 7, marker %05b",
+                     param_int("lone_streams"), pulses, marker));
+    // segment 7 ended in a break, which sets STATUS bit 1 until the next switch-on
+    expect_register(REG_STATUS, 32'h2, '1, "STATUS after segment 7's break");
+  endtask
+
   task automatic run_stream_break();
     int fill_start;
     load_tables(HOP);
@@ -1967,6 +2035,9 @@
     plain_segment(2);
     expect_no_record(1000.0, "after segment 2");
     expect_register(REG_STATUS, 32'h0, '1, "STATUS");
+    check_counter_set("mid_");
+
+    streams_apart();
     check_counters();
   endtask
 
@@ -2249,7 +2320,7 @@
     clock_phase[2] = PERIOD_DIG * random_fraction();
     clock_phase[3] = PERIOD_MEM * random_fraction();
     clock_phase[4] = PERIOD_APB * random_fraction();
-    case_folder = {"build/penpont_mkr_wide_fix/src/tests/cases/", test, "/"};
+    case_folder = {"build/penpont_mkr_wide_tag/src/tests/cases/", test, "/"};
     load_case();
     fork
       begin
