diff --git a/tb/penpont_mkr_tb.sv b/tb/penpont_mkr_tb.sv
index 6e14e77..1fb823e 100644
--- a/tb/penpont_mkr_tb.sv
+++ b/tb/penpont_mkr_tb.sv
@@ -8,7 +8,7 @@ module penpont_mkr_tb;
   localparam int SAMPLE_DEPTH = 65536;
   localparam int RECORD_DEPTH = 1024;
   localparam int EVENT_DEPTH = 1024;
-  localparam int SEGMENTS = 6;
+  localparam int SEGMENTS = 12;
   localparam int FRAMES = 512;
   localparam int QUIET_GRACE = 6;
   localparam real RECORD_TIMEOUT_NS = 20000.0;
@@ -973,6 +973,7 @@ module penpont_mkr_tb;
   int trigger_frames [SEGMENTS] = '{default: 0};
   longint trigger_kill [SEGMENTS] = '{default: NEVER};
   int trigger_latency = -1;
+  int expected_latency = -1;
 
   function automatic string record_fields(logic [255:0] record);
     string text;
@@ -1882,6 +1883,200 @@ module penpont_mkr_tb;
     check_counters();
   endtask
 
+  // edge mode of the RF trigger, release 1.1
+  task automatic expect_staged_trig(input logic [31:0] expected, input string when);
+    logic [31:0] data;
+    bit error;
+    int cycles;
+    bit abandoned;
+    apb_transfer(1'b0, REG_CFG_TRIG_EN, '0, data, error, cycles, abandoned);
+    if (error) fail($sformatf("read of CFG_TRIG_EN %s refused", when));
+    if (cycles != 0 || data !== expected)
+      fail($sformatf("CFG_TRIG_EN %s reads %08h after %0d wait states, expected %08h at once", when, data, cycles,
+                     expected));
+  endtask
+
+  task automatic check_trig_edge_register();
+    expect_staged_trig(32'h0, "after reset");
+    for (int b = 0; b < 10; b++) begin
+      reg_write(REG_CFG_TRIG_EN, 32'h1 << b);
+      expect_staged_trig(32'h1 << b, $sformatf("with bit %0d written", b));
+    end
+    reg_write(REG_CFG_TRIG_EN, '1);
+    expect_staged_trig(32'(param("trig_readback")), "with every bit written");
+  endtask
+
+  function automatic string sweep_config(int segment);
+    return param_int(segment_key(segment, "config")) == 0 ? "cfg_c" : "cfg_d";
+  endfunction
+
+  task automatic run_edge();
+    logic [255:0] seen [FRAMES];
+    logic [255:0] expected;
+    realtime arrival;
+    realtime first_arrival = 0;
+    realtime last_arrival = 0;
+    real frame_cycles;
+    bit present;
+    int frames;
+    int low;
+    int high;
+    int switch_frame;
+    int fill_start;
+    int first;
+    int count;
+    int segment;
+    int setup_edge;
+    bit held_done;
+    real fell;
+    longint kill [SEGMENTS];
+    string block;
+
+    check_trig_edge_register();
+    load_tables(HOP);
+    commit_config("cfg_a");
+    expect_staged_trig(32'(param("cfg_a_trig")), "after the commit");
+    expected_latency = N + 39;
+
+    // segment 0: level and edge points together, modes and thresholds committed mid-stream
+    channel_on(0);
+    stream_fill = 1'b1;
+    start_stream(param_int("s0_count"), 0);
+    wait_driven(param_int("commit_at"));
+    write_config("cfg_b");
+    low = opened(segment_driven);
+    reg_write(REG_CFG_COMMIT, 32'h1);
+    high = opened(segment_driven);
+    switch_off_when(param_int("s0_off"));
+    wait_driven(param_int("s0_count"));
+
+    // segment 1: on again at once while segment 0 drains, ended by a stream break
+    write_start(1);
+    reg_write(REG_CTRL, 32'h1);
+    open_segment(1);
+    fill_start = fill_driven + param_int("fill_samples");
+    wait (fill_driven >= fill_start);
+    double_at = param_int("double_at");
+    start_stream(param_int("s1_count"), 2);
+    wait_driven(param_int("s1_count"));
+    double_at = -1;
+
+    frames = param_int("s0_sw13_frames");
+    switch_frame = -1;
+    for (int k = 0; k < frames; k++) begin
+      next_record(seen[k], arrival, $sformatf("segment 0 frame %0d", k), present);
+      if (!present) break;
+      if (k == 0) first_arrival = arrival;
+      if (k == frames - 3) last_arrival = arrival;
+      if (k > 0 && seen[k][79] && switch_frame < 0) switch_frame = k;
+    end
+    $display("configuration b applied from frame %0d (commit allows %0d to %0d)", switch_frame, low, high);
+    if (switch_frame < low || switch_frame > high)
+      fail($sformatf("configuration b applied from frame %0d, its commit allows %0d to %0d", switch_frame, low, high));
+    if (switch_frame < param_int("switch_first") || switch_frame > param_int("switch_last")) begin
+      fail($sformatf("the case holds no records for a switch at frame %0d", switch_frame));
+      switch_frame = param_int("switch_first");
+    end
+    block = $sformatf("s0_sw%0d", switch_frame);
+    for (int k = 0; k < frames; k++) begin
+      expected = file_record(block, k);
+      expected_record[0][k] = expected;
+      compare_record(seen[k], expected, $sformatf("segment 0 frame %0d (switch at %0d)", k, switch_frame));
+    end
+    trigger_frames[0] = frames;
+    frame_cycles = (last_arrival - first_arrival) / real'(frames - 3) / period_rf;
+    $display("FIGURE frame_cycles %0.1f", frame_cycles);
+    if (frame_cycles < 2.0 * HOP - 0.5 || frame_cycles > 2.0 * HOP + 0.5)
+      fail($sformatf("records of segment 0 every %0.2f cycles, expected %0d", frame_cycles, 2 * HOP));
+
+    expect_segment(1, 0, param_int("s1_frames"));
+    register_segment(1, param_int("s1_frames"), NEVER);
+    expect_register(REG_STATUS, 32'h2, '1, "STATUS after the break");
+    expect_counter(10, 1);
+
+    // segment 2: after the break, ended by rst_rf_n in mid-traffic
+    stream_fill = 1'b0;
+    reg_write(REG_CTRL, 32'h0);
+    #300.0;
+    channel_on(2);
+    expect_register(REG_STATUS, 32'h0, '1, "STATUS after RF_ON set again");
+    stream_fill = 1'b1;
+    start_stream(param_int("s2_count"), 0);
+
+    // rst_rf_n alone, then a commit whose setup phase meets each pclk edge after the release in turn
+    first = param_int("sweep_first");
+    count = param_int("sweep_count");
+    for (int i = 0; i < count; i++) begin
+      segment = first + i;
+      write_config(sweep_config(segment));
+      wait_driven(param_int(segment_key(segment - 1, "count")));
+      #(random_fraction());
+      stop_stream();
+      kill[segment - 1] = rf_edge;
+      rst_rf_n = 1'b0;
+      fell = $realtime;
+      if (i == 0) expect_staged_trig(32'(param({sweep_config(segment), "_trig"})), "during rst_rf_n");
+      if ($realtime < fell + 80.0) #(fell + 80.0 - $realtime);
+      #(20.0 * random_fraction());
+      rst_rf_n = 1'b1;
+      setup_edge = param_int("sweep_edge") + i;
+      repeat (setup_edge - 1) @(posedge pclk);
+      reg_write(REG_CFG_COMMIT, 32'h1);
+      if (i == 0) begin
+        expect_counter(10, 0);
+        expect_staged_trig(32'(param({sweep_config(segment), "_trig"})), "after rst_rf_n");
+      end
+      open_segment(segment);
+      start_stream(param_int(segment_key(segment, "count")), 3);
+    end
+
+    // a commit held behind a snapshot for a frame that never opens, when rst_rf_n comes
+    segment = param_int("held_segment");
+    write_config(sweep_config(segment));
+    wait_driven(param_int("held_launch"));
+    reg_write(REG_CFG_TRIG_EN, 32'(param("held_trig")));
+    reg_write(REG_CFG_COMMIT, 32'h1);
+    reg_write(REG_CFG_TRIG_EN, 32'(param({sweep_config(segment), "_trig"})));
+    held_done = 1'b0;
+    fork
+      begin
+        reg_write(REG_CFG_COMMIT, 32'h1);
+        held_done = 1'b1;
+      end
+      begin
+        wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr == REG_CFG_COMMIT);
+        wait_driven(param_int("held_low"));
+        #(random_fraction());
+        if (held_done || segment_driven >= param_int("held_high"))
+          fail($sformatf("the second commit %s before rst_rf_n at sample %0d", held_done ? "completed" : "still waits",
+                         segment_driven));
+        stop_stream();
+        kill[segment - 1] = rf_edge;
+        pulse_reset(0, 80.0);
+      end
+    join
+    open_segment(segment);
+    start_stream(param_int(segment_key(segment, "count")), 3);
+    switch_off_when(param_int(segment_key(segment, "off")));
+    wait_driven(param_int(segment_key(segment, "count")));
+    stream_fill = 1'b0;
+    kill[segment] = NEVER;
+    for (int s = first - 1; s <= segment; s++) begin
+      expect_segment(s, 0, param_int(segment_key(s, "kept")));
+      register_segment(s, param_int(segment_key(s, "frames")), kill[s]);
+    end
+    expect_no_record(2000.0, "after the commit sweep");
+
+    // rst_apb_n clears the staging registers, and the units keep the last snapshot
+    pulse_reset(4, 80.0);
+    expect_reset_registers();
+    expect_staged_trig(32'h0, "after rst_apb_n");
+    plain_segment(segment + 1);
+    expect_no_record(1000.0, "after the last segment");
+    expect_register(REG_STATUS, 32'h0, '1, "STATUS");
+    check_counters();
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -1896,7 +2091,7 @@ module penpont_mkr_tb;
     clock_phase[2] = PERIOD_DIG * random_fraction();
     clock_phase[3] = PERIOD_MEM * random_fraction();
     clock_phase[4] = PERIOD_APB * random_fraction();
-    case_folder = {"tests/cases/", test, "/"};
+    case_folder = {"build/penpont_mkr_edge/src/tests/cases/", test, "/"};
     load_case();
     fork
       begin
@@ -1920,9 +2115,12 @@ module penpont_mkr_tb;
       "fullscale": run_fullscale();
       "reconfig": run_reconfig();
       "stream_break": run_stream_break();
+      "edge": run_edge();
       default: fail({"unknown test ", test});
     endcase
     check_triggers();
+    if (expected_latency >= 0 && trigger_latency >= 0 && trigger_latency != expected_latency)
+      fail($sformatf("trigger latency %0d cycles, expected %0d", trigger_latency, expected_latency));
     report_internal();
     if (trigger_latency >= 0) $display("FIGURE trigger_latency_cycles %0d", trigger_latency);
     if (errors == 0) $display("BENCH PASS");
