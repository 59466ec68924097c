diff -ruN a/tests/cases/reset_each/params.hex b/tests/cases/reset_each/params.hex
--- a/tests/cases/reset_each/params.hex
+++ b/tests/cases/reset_each/params.hex
@@ -97,9 +97,36 @@
 mem_span_frames 11
 mem_span_rec_lost 2
 mem_span_rec_written 6
-watchdog_us 96
-samples_total 2788
-records_total 41
+cfg_q_window 1
+cfg_q_trig 0
+cfg_q_marker0 10
+cfg_q_marker1 1d2
+cfg_q_marker2 5a
+cfg_q_marker3 1f9
+cfg_q_thresh0 0
+cfg_q_thresh1 0
+cfg_q_thresh2 0
+cfg_q_thresh3 0
+cfg_q_thresh4 0
+s7_start 5ba45f8acb87
+s7_base 2788
+s7_count 402d0c
+s7_off 402ca8
+s7_period 80
+s7_rbase 41
+s7_frames c
+long_reset_at 401
+long_release_at 402401
+long_delay 3c
+long_frames 8058
+long_lost_first 5
+long_lost_count 803f
+long_frames_counted 8069
+long_rec_lost 8041
+long_rec_written 14
+watchdog_us 2328
+samples_total 2808
+records_total 4d
 events_total 7b
 end_acq_off 0
 end_dig_off 0
diff -ruN a/tests/cases/reset_each/records.hex b/tests/cases/reset_each/records.hex
--- a/tests/cases/reset_each/records.hex
+++ b/tests/cases/reset_each/records.hex
@@ -64,3 +64,15 @@
 88456dbfbc608ac134759450ec7f92df20cff25be418100000002fe2232f9298
 d57568bfaa187ef93471d735ec001ad2a0c1c75cd7b0000000002fe2232f9318
 22056a3fb9a4b6213472585bec7f9adba0c1c9616fb0040000002fe2232f9398
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20800000005ba45f8acb87
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acc07
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acc87
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acd07
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acd87
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8ace07
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8ace87
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acf07
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8acf87
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8ad007
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8ad087
+da132d7f305a64e168b3d6a5e9063b1b6100c7636c20000000005ba45f8ad107
diff -ruN a/tests/cases/reset_each/samples.hex b/tests/cases/reset_each/samples.hex
--- a/tests/cases/reset_each/samples.hex
+++ b/tests/cases/reset_each/samples.hex
@@ -10119,3 +10119,131 @@
 fd6105ae
 e9441066
 e603fb35
+1d181178
+1e881170
+111a0fb0
+fca115ed
+ec541dcc
+ed3f1fac
+efae1177
+ed3cfc62
+e56bedf3
+e11cea3f
+ee58efe3
+012ceebb
+120ae673
+156de270
+12f1e96c
+1151fd47
+179e0fa6
+1c931828
+167c16e0
+030c11ed
+efdd14fd
+e6f81b67
+ead7146b
+edb9059c
+ed4eef57
+e5b8e58e
+e8bee98d
+f82fed6c
+0f26ec75
+1a9fe9b9
+1be5ea0d
+150cf89e
+12880cec
+15b21b48
+16321b0d
+07df1562
+f4df1162
+e48c13dc
+e227136b
+e8300a95
+ee7cf413
+f166e7ad
+eecce199
+f2f5e94f
+0885f03b
+19c9f06b
+20c2ed31
+19f6f3fc
+11890577
+0ef217a0
+1068222e
+0bd51e25
+fd1910f3
+eaad0d10
+ddf50c67
+e2c20d41
+ef51fdd8
+f3ace8cf
+f3a8dd0f
+f41bdfb0
+ff7aec5f
+13c4f3ba
+2094f83e
+20a0f53f
+145cff51
+0d3d11ce
+064422e4
+08cf2235
+030d1826
+efcc0b9b
+df9e0716
+de2e0651
+e85a022f
+f60bf371
+f814e04b
+f965dc33
+004ee483
+0ec8f3ca
+1df2fc52
+23e3fd77
+1e5cfd46
+0ced0a6f
+034c1c36
+02b9261a
+00161f8d
+f5b50e33
+e76302e2
+db3a00b1
+dfdbfedd
+ed9bf947
+fcb7e845
+01ffde49
+0086dbcb
+076dee21
+170bfd4f
+2469041f
+232603e0
+14c907b9
+0476155d
+f9e22103
+f7f4233e
+f7db179d
+ecf70474
+e0cbf7b7
+dc20f990
+e5aaf901
+f9adee43
+0608e2fc
+08aed9bf
+0902e50e
+114efa77
+1a940982
+23470c3a
+18b00837
+08d80d90
+f89d19a4
+f33e22c8
+f42d1c4b
+f12b0ab8
+e85af875
+de90f081
+e028f1f2
+f334f1c2
+05afe9cd
+1043e012
+0e3ae177
+0e47f022
+143904ac
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -20,6 +20,10 @@
 # a CTRL write started after sample s stops intake by sample s + OFF_SPREAD
 OFF_SPREAD = 40
 OFF_TAIL = 100
+# frames that complete while rst_mem_n is held in reset_each, segment 7: more than 2^15, so that the numbers of
+# complete frames that the record unit orders part by more than half their range
+LONG_HELD = 32832
+LONG_KEPT = 12
 JITTER_TRIALS = 40
 COUNTERS = ["acq_off", "dig_off", "acq_ahead", "acq_missed", "acq_late", "dig_ahead", "dig_missed",
             "dig_late", "rec_lost", "frames", "breaks", "rec_overwrite", "rec_written"]
@@ -415,7 +419,46 @@
     case.param("mem_span_rec_written", frames - lost_first - lost_count)
     case.counters = counted
 
-    case.param("watchdog_us", 150)
+    # segment 7: rst_mem_n held while more than 2^15 frames complete in one stream, asserted 60 cycles after frame
+    # 8 opens and released 60 cycles after frame 8 + LONG_HELD opens. As in segment 6, the records of frames 5 to
+    # LONG_HELD + 4 become ready in the reset: all but the last are lost, the last is written with bit 80, and the
+    # later ones are written as usual. The samples repeat every N/2, so that every frame from the third on gives one
+    # record apart from its timestamp, and the case holds one period and the first LONG_KEPT records.
+    start = rng.getrandbits(48)
+    held = LONG_HELD
+    frames = held + 24
+    lost_first = 5
+    lost_count = held - 1
+    period = signal(rng, 0, HOP, [tone(16, 7000.0, 0.3), tone(-46, 2500.0, 1.1)], 300.0)
+    samples = period * (LONG_KEPT + 2)
+    cfg_q = config(1, 0, [16, -46, 90, -7])
+    case.put_config("cfg_q", cfg_q)
+    result = model.run_stream(samples[:N + HOP * (LONG_KEPT - 1)], start, N, case.window, case.table0, case.table1,
+                              frame_list(cfg_q, LONG_KEPT, True), [], [])
+    records = records_of(result)
+    stamp = (1 << 48) - 1
+    steady = records[LONG_KEPT - 1] & ~stamp
+    if any(r & ~stamp != steady for r in records[2:]):
+        raise SystemExit("reset_each s7: frames from the third on do not give one record")
+    off = (frames + 1) * HOP + 40
+    case.param("s7_start", start)
+    case.param("s7_base", len(case.samples))
+    case.param("s7_count", off + OFF_TAIL)
+    case.param("s7_off", off)
+    case.param("s7_period", HOP)
+    case.samples.extend(pack_sample(v) for v in period)
+    case.put_records("s7", records)
+    case.param("long_reset_at", 8 * HOP + 1)
+    case.param("long_release_at", (8 + held) * HOP + 1)
+    case.param("long_delay", 60)
+    case.param("long_frames", frames)
+    case.param("long_lost_first", lost_first)
+    case.param("long_lost_count", lost_count)
+    case.param("long_frames_counted", (case.params["mem_span_frames"] + frames) & 0xFFFF)
+    case.param("long_rec_lost", (case.params["mem_span_rec_lost"] + lost_count) & 0xFFFF)
+    case.param("long_rec_written", frames - lost_first - lost_count)
+
+    case.param("watchdog_us", 9000)
     case.write()
 
 
