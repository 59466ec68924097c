diff -ruN a/tb/penpont_mkr_tb.sv b/tb/penpont_mkr_tb.sv
--- a/tb/penpont_mkr_tb.sv	2026-12-25 12:01:15.675376672 +0000
+++ b/tb/penpont_mkr_tb.sv	2026-12-25 12:47:24.134276418 +0000
@@ -8,7 +8,7 @@
   localparam int SAMPLE_DEPTH = 65536;
   localparam int RECORD_DEPTH = 1024;
   localparam int EVENT_DEPTH = 1024;
-  localparam int SEGMENTS = 12;
+  localparam int SEGMENTS = 14;
   localparam int FRAMES = 512;
   localparam int QUIET_GRACE = 6;
   localparam real RECORD_TIMEOUT_NS = 20000.0;
@@ -99,6 +99,8 @@
   real period_rf = 0.941;
   real clock_phase [5];
   bit clocks_on = 1'b0;
+  // clk_acq, clk_dig and clk_mem stop at the end of their cycle while this is set
+  bit clocks_paused = 1'b0;
   longint rf_edge = 0;
 
   function automatic int unsigned random_word();
@@ -153,6 +155,7 @@
     wait (clocks_on);
     #(clock_phase[1]);
     forever begin
+      if (clocks_paused) wait (!clocks_paused);
       clk_acq = 1'b1;
       #(high_time(PERIOD_ACQ));
       clk_acq = 1'b0;
@@ -164,6 +167,7 @@
     wait (clocks_on);
     #(clock_phase[2]);
     forever begin
+      if (clocks_paused) wait (!clocks_paused);
       clk_dig = 1'b1;
       #(high_time(PERIOD_DIG));
       clk_dig = 1'b0;
@@ -175,6 +179,7 @@
     wait (clocks_on);
     #(clock_phase[3]);
     forever begin
+      if (clocks_paused) wait (!clocks_paused);
       clk_mem = 1'b1;
       #(high_time(PERIOD_MEM));
       clk_mem = 1'b0;
@@ -437,6 +442,7 @@
   int double_at = -1;
   int skip_at = -1;
   int fill_driven = 0;
+  bit lone_request = 1'b0;
   longint frame_last_edge [SEGMENTS][FRAMES];
 
   always @(negedge clk_rf) begin
@@ -466,6 +472,11 @@
           frame_last_edge[current_segment][(segment_driven - (N - 1)) / HOP] = rf_edge + 1;
         segment_driven++;
         low_remaining = segment_driven == double_at ? 0 : segment_driven == skip_at ? 2 : 1;
+      end else if (lone_request) begin
+        lone_request = 1'b0;
+        rf_iq_valid = 1'b1;
+        rf_iq_data = random_word();
+        low_remaining = 1;
       end else if (stream_fill) begin
         rf_iq_valid = 1'b1;
         rf_iq_data = random_word();
@@ -509,8 +520,10 @@
     wait (!start_request);
   endtask
 
+  // Each call of a wait on an expression becomes a trigger of its own, and the simulator evaluates all of them at
+  // every step, so the bench waits on changes of the count instead.
   task automatic wait_driven(input int count);
-    wait (segment_driven >= count);
+    while (segment_driven < count) @(segment_driven);
   endtask
 
   task automatic stop_stream();
@@ -1393,6 +1406,31 @@
     plain_segment(5);
     expect_no_record(1000.0, "after segment 5");
     check_counters();
+
+    // rst_mem_n held across three record crossings while the channel runs
+    commit_config("cfg_a");
+    channel_on(6);
+    start_stream(param_int("s6_count"), 0);
+    wait_driven(param_int("mem_span_at"));
+    repeat (param_int("mem_span_delay")) @(posedge clk_rf);
+    rst_mem_n = 1'b0;
+    repeat (param_int("mem_span_cycles")) @(posedge clk_rf);
+    rst_mem_n = 1'b1;
+    switch_off_when(param_int("s6_off"));
+    wait_driven(param_int("s6_count"));
+    lost_first = param_int("mem_span_lost_first");
+    lost_count = param_int("mem_span_lost_count");
+    for (int k = 0; k < param_int("s6_frames"); k++)
+      if (k < lost_first || k >= lost_first + lost_count)
+        expect_record(file_record("s6", k), $sformatf("rst_mem_n across records, segment 6 frame %0d", k));
+    register_segment(6, param_int("s6_frames"), NEVER);
+    expect_no_record(1000.0, "after rst_mem_n across records");
+    expect_register(COUNTER_ADDRESS[8], 32'(param("mem_span_rec_lost")), '1,
+                    "CNT_REC_LOST after rst_mem_n across records");
+    expect_register(COUNTER_ADDRESS[12], 32'(param("mem_span_rec_written")), '1,
+                    "CNT_REC_WRITTEN after rst_mem_n across records");
+    // records lost before the ring count as frames
+    expect_register(REG_CNT_FRAMES, 32'(param("mem_span_frames")), '1, "CNT_FRAMES after rst_mem_n across records");
   endtask
 
   task automatic run_reset_all();
@@ -1623,6 +1661,15 @@
     realtime arrival;
     bit present;
     longint unsigned start;
+    longint kill;
+    int driven;
+    int delay;
+    logic [11:0] address;
+    logic [31:0] data;
+    bit error;
+    int cycles;
+    bit abandoned;
+    bit ready_in_reset;
     load_tables(256);
     for (int w = 0; w < 256; w++) expect_register(REG_WINDOW + 12'(4 * w), window_memory[w], '1, "WINDOW");
     for (int r = 0; r < 64; r++) expect_register(REG_TWIDDLE0 + 12'(4 * r), {4'h0, twiddle0_memory[r]}, '1, "TWIDDLE0");
@@ -1711,6 +1758,46 @@
     plain_segment(1);
     expect_no_record(1000.0, "after segment 1");
     check_counters();
+
+    // rst_rf_n while a write to window 0 waits behind the frames that use it
+    commit_config("cfg_a");
+    channel_on(2);
+    start_stream(param_int("s2_count"), 0);
+    write_config("cfg_b");
+    wait_driven(param_int("across_commit_at"));
+    reg_write(REG_CFG_COMMIT, 32'h1);
+    address = REG_WINDOW + 12'(4 * param_int("across_addr"));
+    delay = 3 + random_below(3);
+    ready_in_reset = 1'b0;
+    fork
+      apb_transfer(1'b1, address, 32'(param("across_value")), data, error, cycles, abandoned);
+      begin
+        wait (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_paddr == address);
+        repeat (delay) @(negedge pclk);
+        if (apb_pready === 1'b1) fail("window write across rst_rf_n: the write completed before the reset");
+        driven = segment_driven;
+        stop_stream();
+        kill = rf_edge;
+        rst_rf_n = 1'b0;
+        repeat (8) begin
+          @(negedge pclk);
+          if (apb_pready === 1'b1) ready_in_reset = 1'b1;
+        end
+        rst_rf_n = 1'b1;
+      end
+    join
+    $display("window write across rst_rf_n: reset %0d pclk cycles into the wait at sample %0d, %0d wait states",
+             delay, driven, cycles);
+    if (ready_in_reset) fail("window write across rst_rf_n: apb_pready high during rst_rf_n");
+    if (error) fail("window write across rst_rf_n: completed with PSLVERR");
+    if (driven < param_int("across_reset_low") || driven > param_int("across_reset_high"))
+      fail($sformatf("window write across rst_rf_n: reset at sample %0d, the case holds records for %0d to %0d",
+                     driven, param_int("across_reset_low"), param_int("across_reset_high")));
+    expect_segment(2, 0, param_int("s2_kept"));
+    register_segment(2, param_int("s2_frames"), kill);
+    reg_write(REG_CTRL, 32'h0);
+    expect_register(address, 32'(param("across_value")), '1, "WINDOW word written across rst_rf_n");
+    expect_no_record(1000.0, "after the window write across rst_rf_n");
   endtask
 
   task automatic run_backpressure();
@@ -1906,6 +1993,40 @@
     expect_staged_trig(32'(param("trig_readback")), "with every bit written");
   endtask
 
+  // Each pass switches the channel on and off with back-to-back CTRL writes. The lone sample between them is a
+  // stream start that opens one frame, and the idle cycles after it break the stream. It comes three clk_rf
+  // cycles after the pclk edge by which the switch-on has reached clk_rf, and well before the switch-off can.
+  task automatic open_lone_frames(input int count);
+    bit reported = 1'b0;
+    while (apb_busy) @(negedge pclk);
+    apb_busy = 1'b1;
+    @(negedge pclk);
+    apb_pwrite = 1'b1;
+    apb_paddr = REG_CTRL;
+    for (int i = 0; i < count; i++) begin
+      for (int value = 1; value >= 0; value--) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwdata = 32'(value);
+        if (value == 0) begin
+          @(posedge pclk);
+          repeat (3) @(posedge clk_rf);
+          lone_request = 1'b1;
+        end
+        @(negedge pclk);
+        apb_penable = 1'b1;
+        if ((apb_pready !== 1'b1 || apb_pslverr !== 1'b0) && !reported) begin
+          reported = 1'b1;
+          fail($sformatf("lone stream %0d: CTRL write of %0d not done in its first access cycle", i, value));
+        end
+        @(negedge pclk);
+      end
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_busy = 1'b0;
+  endtask
+
   function automatic string sweep_config(int segment);
     return param_int(segment_key(segment, "config")) == 0 ? "cfg_c" : "cfg_d";
   endfunction
@@ -1931,6 +2052,8 @@
     real fell;
     longint kill [SEGMENTS];
     string block;
+    int pulses;
+    logic [4:0] marker;
 
     check_trig_edge_register();
     load_tables(HOP);
@@ -2075,6 +2198,41 @@
     expect_no_record(1000.0, "after the last segment");
     expect_register(REG_STATUS, 32'h0, '1, "STATUS");
     check_counters();
+
+    // segments 12 and 13: 2^16 frames opened and not read between two streams, every point in edge mode and over
+    commit_config("cfg_e");
+    channel_on(12);
+    start_stream(param_int("s12_count"), 0);
+    wait_driven(param_int("s12_count"));
+    reg_write(REG_CTRL, 32'h0);
+    for (int k = 0; k < param_int("s12_frames"); k++)
+      expect_record(file_record("s12", k), $sformatf("stream before the unread frames, segment 12 frame %0d", k));
+    register_segment(12, param_int("s12_frames"), NEVER);
+    expect_register(COUNTER_ADDRESS[10], 32'(param("lone_breaks_before")), '1, "CNT_BREAKS before the lone streams");
+    // the links and the record stream have nothing to do here, and their clocks would double the cost of the loop
+    clocks_paused = 1'b1;
+    open_lone_frames(param_int("lone_streams"));
+    clocks_paused = 1'b0;
+    expect_register(COUNTER_ADDRESS[10], 32'(param("lone_breaks_after")), '1, "CNT_BREAKS after the lone streams");
+    channel_on(13);
+    start_stream(param_int("s13_count"), 0);
+    switch_off_when(param_int("s13_off"));
+    wait_driven(param_int("s13_count"));
+    for (int k = 0; k < param_int("s13_frames"); k++)
+      expect_record(file_record("s13", k), $sformatf("first stream after 2^16 unread frames, segment 13 frame %0d", k));
+    register_segment(13, param_int("s13_frames"), NEVER);
+    pulses = 0;
+    marker = '0;
+    foreach (pulse_edge[i]) begin
+      if (pulse_edge[i] > frame_last_edge[13][0] && pulse_edge[i] <= frame_last_edge[13][0] + TRIGGER_LIMIT) begin
+        pulses++;
+        marker = pulse_marker[i];
+      end
+    end
+    if (pulses != 1 || marker != 5'h1F)
+      fail($sformatf("first stream after 2^16 unread frames: %0d rf_trig pulses for segment 13 frame 0 %s %05b",
+                     pulses, "(one expected, with marker 11111), marker", marker));
+    expect_no_record(1000.0, "after segment 13");
   endtask
 
   initial begin : main
@@ -2091,7 +2249,7 @@
     clock_phase[2] = PERIOD_DIG * random_fraction();
     clock_phase[3] = PERIOD_MEM * random_fraction();
     clock_phase[4] = PERIOD_APB * random_fraction();
-    case_folder = {"build/penpont_mkr_edge/src/tests/cases/", test, "/"};
+    case_folder = {"build/penpont_mkr_wide_fix/src/tests/cases/", test, "/"};
     load_case();
     fork
       begin
