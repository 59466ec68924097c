diff --git a/model/check_model.py b/model/check_model.py
index eb274e5..eea6b32 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -1,10 +1,16 @@
 #!/usr/bin/env python3
 import argparse
 import cmath
+import contextlib
+import filecmp
+import importlib.util
+import io
+import itertools
 import math
 import os
 import random
 import sys
+import tempfile
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import penpont_model as model
@@ -281,13 +287,200 @@ def check_stream(tally, n, table0, table1):
                 "; ".join(problems[:6]) or "8 records, counters %s" % result["counters"])
 
 
+# trigger modes
+
+def check_trigger_rule(tally):
+    wrong = []
+    for enable, edge, over, before in itertools.product((0, 1), repeat=4):
+        expected = 1 if enable and over and not (edge and before) else 0
+        for point in range(5):
+            cfg = {"trig_en": enable << point, "trig_edge": edge << point}
+            if model.trigger_flags(over << point, before << point, cfg) != expected << point:
+                wrong.append("point %d en %d edge %d over %d before %d" % (point, enable, edge, over, before))
+    rng = random.Random(7)
+    for _ in range(2000):
+        enable, edge, over, before = (rng.getrandbits(5) for _ in range(4))
+        expected = 0
+        for point in range(5):
+            bit = 1 << point
+            if enable & bit and over & bit and not (edge & bit and before & bit):
+                expected |= bit
+        if model.trigger_flags(over, before, {"trig_en": enable, "trig_edge": edge}) != expected:
+            wrong.append("mixed en %02x edge %02x over %02x before %02x" % (enable, edge, over, before))
+        if model.trigger_flags(over, before, {"trig_en": enable}) != enable & over:
+            wrong.append("release 1.0 configuration en %02x over %02x before %02x" % (enable, over, before))
+    tally.check("trigger rule of the level and edge modes", not wrong,
+                ", ".join(wrong[:4]) or "16 cases on each point, 2000 mixed")
+
+
+def hann_table(n):
+    coefficients = [int(round(65535 * math.sin(math.pi * (j + 0.5) / n) ** 2)) for j in range(n)]
+    words = [coefficients[2 * w] | (coefficients[2 * w + 1] << 16) for w in range(n // 2)]
+    return (words * (512 // n))[:256]
+
+
+def gated_tones(n, hops, tones, rng):
+    # each tone is on or off for whole hops, with its phase running on
+    hop = n // 2
+    samples = []
+    for j in range(hops * hop):
+        re = rng.gauss(0.0, 30.0)
+        im = rng.gauss(0.0, 30.0)
+        for frequency, amplitude, pattern in tones:
+            if pattern[j // hop]:
+                angle = 2 * math.pi * frequency * j / n
+                re += amplitude * math.cos(angle)
+                im += amplitude * math.sin(angle)
+        samples.append((int(round(re)), int(round(im))))
+    return samples
+
+
+def judged(result, configs):
+    # over state and flags from the record levels, by the specification's table
+    over_before = 0
+    seen = []
+    for k, frame in enumerate(result["frames"]):
+        cfg = configs[k]
+        fields = model.unpack_record(frame["record"])
+        over = 0
+        for point, (_, point_level, _) in enumerate(fields["triples"]):
+            if point_level >= cfg["thresholds"][point]:
+                over |= 1 << point
+        expected = 0
+        for point in range(5):
+            bit = 1 << point
+            if cfg["trig_en"] & bit and over & bit and not (cfg.get("trig_edge", 0) & bit and over_before & bit):
+                expected |= bit
+        seen.append((over, expected, fields["flags"]))
+        over_before = over
+    return seen
+
+
+def point_frames(seen, point, which):
+    return [k for k, entry in enumerate(seen) if entry[which] >> point & 1]
+
+
+def check_edge_stream(tally, n, table0, table1):
+    hop = n // 2
+    hops = 26
+    rng = random.Random(n + 5)
+    on = lambda *spans: [any(low <= h <= high for low, high in spans) for h in range(hops)]
+    markers = [n // 16, -(n // 8), n // 4 + 3, -(n // 3)]
+    tones = [
+        (markers[0], 6000.0, on((0, hops))),
+        (markers[1], 4000.0, on((2, 6), (11, 19), (23, hops))),
+        (markers[2], 4000.0, on((0, 4), (9, 20))),
+        (markers[3], 1500.0, on((0, hops))),
+        (n // 2 - 7, 14000.0, on((6, 7), (20, 21))),
+    ]
+    samples = gated_tones(n, hops, tones, rng)
+    table = hann_table(n)
+    start = rng.getrandbits(48)
+    frames = hops - 1
+    probe = {"window": 0, "trig_en": 0, "markers": markers, "thresholds": [0] * 5}
+    levels = [model.unpack_record(f["record"])["triples"]
+              for f in model.run_stream(samples, start, n, table, table0, table1, [probe] * frames,
+                                        [], [])["frames"]]
+    full = [max(triples[point][1] for triples in levels) for point in range(5)]
+    steady = min(triples[4][1] for triples in levels)
+    first = dict(probe, trig_en=0x1F, trig_edge=0b10110,
+                 thresholds=[full[0] - 200, full[1] - 200, full[2] - 200, full[3] - 200, steady + 100])
+    second = dict(first, trig_edge=0b11010,
+                  thresholds=[full[0] - 200, full[1] - 300, full[2] - 200, full[3] - 200, steady - 200])
+    switch = 14
+    problems = []
+
+    # every TRIG_EDGE bit at 0 gives the release 1.0 flags
+    level_only = dict(first, trig_edge=0)
+    configs = [level_only] * frames
+    seen = judged(model.run_stream(samples, start, n, table, table0, table1, configs, [], []), configs)
+    if any(flags != over & 0x1F for over, _, flags in seen):
+        problems.append("level mode flags differ from the over state")
+    if any(flags != expected for _, expected, flags in seen):
+        problems.append("level mode flags differ from the table")
+
+    # one snapshot for the whole stream
+    configs = [first] * frames
+    seen = judged(model.run_stream(samples, start, n, table, table0, table1, configs, [], []), configs)
+    if any(flags != expected for _, expected, flags in seen):
+        problems.append("edge mode flags %s" % [k for k, (_, e, f) in enumerate(seen) if e != f])
+    if point_frames(seen, 1, 2) != [0]:
+        problems.append("steady tone flagged in frames %s" % point_frames(seen, 1, 2))
+    over2 = point_frames(seen, 2, 0)
+    rises = [k for k in over2 if k - 1 not in over2]
+    if point_frames(seen, 2, 2) != rises or len(rises) < 2:
+        problems.append("rising tone flagged in frames %s, rises %s" % (point_frames(seen, 2, 2), rises))
+    if point_frames(seen, 3, 2) != point_frames(seen, 3, 0) or len(point_frames(seen, 3, 0)) < 4:
+        problems.append("level point flagged in frames %s" % point_frames(seen, 3, 2))
+    if point_frames(seen, 4, 0):
+        problems.append("weak steady tone over its threshold")
+
+    # a commit that changes modes and thresholds while the tones run
+    configs = model.frame_configs([(0, first), (switch, second)], frames)
+    seen = judged(model.run_stream(samples, start, n, table, table0, table1, configs, [], []), configs)
+    if any(flags != expected for _, expected, flags in seen):
+        problems.append("flags after the commit %s" % [k for k, (_, e, f) in enumerate(seen) if e != f])
+    over, _, flags = seen[switch]
+    before = seen[switch - 1][0]
+    if not (over & before & 0b01010) == 0b01010 or flags & 0b01010:
+        problems.append("points kept over across the commit flagged %s" % format(flags, "05b"))
+    if not over & 0b10000 or before & 0b10000 or not flags & 0b10000:
+        problems.append("point over under its lowered threshold not flagged (%s)" % format(flags, "05b"))
+    if not flags & 0b00100:
+        problems.append("point switched to level mode while over not flagged (%s)" % format(flags, "05b"))
+
+    # a new stream judges its first frame as if no point had been over
+    tail = samples[10 * hop:]
+    configs = [second] * (len(tail) // hop - 1)
+    seen = judged(model.run_stream(tail, start, n, table, table0, table1, configs, [], []), configs)
+    if any(flags != expected for _, expected, flags in seen):
+        problems.append("second stream flags")
+    if seen[0][2] & 0b11010 != seen[0][0] & 0b11010 or not seen[0][2] & 0b10010:
+        problems.append("first frame of a new stream flagged %s, over %s"
+                        % (format(seen[0][2], "05b"), format(seen[0][0], "05b")))
+    tally.check("N=%d edge mode in a stream" % n, not problems,
+                "; ".join(problems[:6]) or "steady, rising, level, commit at frame %d and a new stream" % switch)
+
+
+# committed cases against the generator
+
+RELEASE_1_0_CASES = ["workload", "idle", "reset_each", "reset_all", "channel", "tables", "backpressure",
+                     "events", "fullscale", "reconfig", "stream_break"]
+
+
+def check_cases(tally):
+    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+    spec = importlib.util.spec_from_file_location("gen_cases", os.path.join(root, "tests", "gen_cases.py"))
+    generator = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(generator)
+    with tempfile.TemporaryDirectory() as scratch:
+        # the generator writes below its ROOT
+        generator.ROOT = scratch
+        absent = [name for name in RELEASE_1_0_CASES if name not in generator.RUNS]
+        tally.check("release 1.0 cases in the generator", not absent, "missing %s" % absent if absent
+                    else "%d cases" % len(RELEASE_1_0_CASES))
+        for name in generator.RUNS:
+            with contextlib.redirect_stdout(io.StringIO()):
+                generator.RUNS[name]()
+            committed = os.path.join(root, "tests", "cases", name)
+            made = os.path.join(scratch, "tests", "cases", name)
+            files = sorted(set(os.listdir(committed)) | set(os.listdir(made)))
+            _, differ, missing = filecmp.cmpfiles(committed, made, files, shallow=False)
+            release = "release 1.0 case" if name in RELEASE_1_0_CASES else "case"
+            tally.check("%s %s regenerated" % (release, name), not differ and not missing,
+                        "differ %s, missing %s" % (differ, missing) if differ or missing
+                        else "%d files equal" % len(files))
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--points", type=int, nargs="+", default=[128, 256, 512])
     parser.add_argument("--self-test-bad", action="store_true",
                         help="negate the sine of twiddle table 0 word 1 to show that the check fails")
+    parser.add_argument("--no-cases", action="store_true", help="skip regenerating the committed cases")
     arguments = parser.parse_args()
     tally = Tally()
+    check_trigger_rule(tally)
     for n in arguments.points:
         table0, table1 = model.twiddle_tables(n)
         if arguments.self_test_bad:
@@ -301,6 +494,9 @@ def main():
         check_cordic(tally, n)
         check_record(tally, n)
         check_stream(tally, n, table0, table1)
+        check_edge_stream(tally, n, table0, table1)
+    if not arguments.no_cases:
+        check_cases(tally)
     print("%d passed, %d failed" % (tally.passed, tally.failed))
     return 1 if tally.failed else 0
 
diff --git a/model/penpont_model.py b/model/penpont_model.py
index 0322eba..ad68d0a 100644
--- a/model/penpont_model.py
+++ b/model/penpont_model.py
@@ -272,20 +272,33 @@ def find_peak(bins_re, bins_im, n):
     return peak
 
 
-def trace_frame(bins_re, bins_im, n, cfg):
+def points_over(triples, thresholds):
+    over = 0
+    for point, (_, point_level, _) in enumerate(triples):
+        if point_level >= thresholds[point]:
+            over |= 1 << point
+    return over
+
+
+# The edge mode (TRIG_EDGE) comes with release 1.1. Release 1.0 has the level mode alone, which a
+# configuration without "trig_edge" keeps on every point.
+def trigger_flags(over, over_before, cfg):
+    return cfg["trig_en"] & over & ~(cfg.get("trig_edge", 0) & over_before) & 0x1F
+
+
+def trace_frame(bins_re, bins_im, n, cfg, over_before=0):
     # bins in output order, position t holding bin bitrev(t)
     peak = find_peak(bins_re, bins_im, n)
     triples = [trace_point(bins_re, bins_im, n, peak, signed_bin(peak, n))]
     for frequency in cfg["markers"]:
         triples.append(trace_point(bins_re, bins_im, n, frequency % n, frequency))
-    flags = 0
-    for point, (_, point_level, _) in enumerate(triples):
-        if (cfg["trig_en"] >> point) & 1 and point_level >= cfg["thresholds"][point]:
-            flags |= 1 << point
-    return {"triples": triples, "flags": flags, "peak": peak}
+    over = points_over(triples, cfg["thresholds"])
+    flags = trigger_flags(over, over_before, cfg)
+    return {"triples": triples, "flags": flags, "over": over, "peak": peak}
 
 
-RESET_CONFIG = {"window": 0, "trig_en": 0, "markers": [0, 0, 0, 0], "thresholds": [0, 0, 0, 0, 0]}
+RESET_CONFIG = {"window": 0, "trig_en": 0, "trig_edge": 0, "markers": [0, 0, 0, 0],
+                "thresholds": [0, 0, 0, 0, 0]}
 
 
 # record
@@ -410,13 +423,18 @@ def run_stream(samples, start, n, window_table, table0, table1, configs, acq_eve
     dig_fields, dig_counters = align_link(dig_events, start, n, taken)
     empty = {"valid": 0, "offset": 0, "count": 0, "late": 0}
     results = []
+    # One call is one stream. The over state starts clear, as after a stream start or rst_rf_n,
+    # and each frame is judged against the previous frame's over state under that frame's own
+    # thresholds.
+    over = 0
     for k in range(frames):
         cfg = configs[k]
         coefficients = window_coefficients(window_table, cfg["window"], n)
         windowed = window(samples[k * hop:k * hop + n], coefficients)
         bins_re, bins_im = fft_frame_with_tables([v[0] for v in windowed], [v[1] for v in windowed],
                                                  n, table0, table1)
-        trace = trace_frame(bins_re, bins_im, n, cfg)
+        trace = trace_frame(bins_re, bins_im, n, cfg, over)
+        over = trace["over"]
         acq = acq_fields.get(k, empty)
         dig = dig_fields.get(k, empty)
         fields = {
@@ -435,6 +453,6 @@ def run_stream(samples, start, n, window_table, table0, table1, configs, acq_eve
             "rec_lost": 0,
             "triples": trace["triples"],
         }
-        results.append({"record": pack_record(fields), "flags": trace["flags"], "peak": trace["peak"],
-                        "fields": fields})
+        results.append({"record": pack_record(fields), "flags": trace["flags"], "over": trace["over"],
+                        "peak": trace["peak"], "fields": fields})
     return {"frames": results, "counters": {"acq": acq_counters, "dig": dig_counters}}
