t01, release 1.5 laid out and signed off
========================================

Release 1.5 is release 1.4's sources with the tag order repair of
``eco/tag_order`` (doc/tag_order.rst). t01 built it in the working checkout,
where the build folder of run f01 was still in place, so releases 1.0 to 1.4
were not built again. Every stage ran at 12 threads.

Cause
-----

Release 1.4's alignment unit took a decided frame as complete when bit 15 of
``last_done_tag - trig_tag`` was clear, and its record unit ordered a held
trace result against the head of the event field queue by bit 15 of
``res_tag_held - head_tag``. A one-sample stream opens one frame and reads
none, so after 2^15 such streams both differences point the wrong way. A
discarded frame's results, which have no event fields, stayed held until the
next stream's fields came and were then compared across the streams.

The dev bench (the stream break run with the new segments 3 to 7, built by
Verilator as the sign-off builds it) on release 1.4's RTL::

  BENCH FAIL at 1362968.295 ns: complete frame after a discarded frame and 32768 unread frames, segment 4 frame 0 record never arrived
  BENCH FAIL at 1364027.670 ns: CNT_REC_LOST after segment 4 (130) reads 00000001, expected 00000000
  BENCH FAIL at 1366225.152 ns: segment 5 frame 0 record mismatch
  BENCH FAIL at 2684017.670 ns: discarded frame after 32768 unread frames: 1 rf_trig pulses for segment 7, marker 11111
  BENCH FAIL at 2684517.670 ns: CNT_rec_lost (130) reads 00000001, expected 00000000
  BENCH FAIL at 2684757.670 ns: CNT_rec_written (144) reads 00000018, expected 00000019

Segment 5's first record differed in bit 80 alone (lost 1, expected 0). The
same run of release 1.5's bench on release 1.0's and on release 1.1's RTL
(releases 1.2 and 1.3 have release 1.1's) failed with the same six lines. On
release 1.5's RTL the same run passed, and so did the 12 runs of release
1.4's bench before its change. A first version put the new test in a run of
its own (``+test=tags``); the design check allows 12 bench runs at most
(``fail bench/runs: 13 runs (at most 12)``), so the segments went into the
stream break run.

Layout
------

Synthesis gave 62,766 cells (the sign-off's count), 113 um2 more than release
1.4. With release 1.4's 53.8% the floorplan gave 399 rows (224.10 x 112.05
um), and the run was stopped at placement; 54.3% gives release 1.3's 397 rows,
223.02 x 111.51 um, and ``6ed97bc`` holds that setting. Stage times of the
run at ``6ed97bc``::

  synth 67 s, floorplan 70, place 317, cts 354, route 1867, eco 183, final 79, views 120

The tree stage inserted 2,840 hold buffers (release 1.4: 2,974), with setup
at +5.4 ps after its repair. The global route stage's repair inserted 76
buffers, resized 192 cells (180 by flavour) and inserted 162 hold buffers.
The detailed route converged::

  [INFO DRT-0199]   Number of violations = 13885.
  [INFO DRT-0199]   Number of violations = 1559.
  [INFO DRT-0199]   Number of violations = 845.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage found no setup, slew or capacitance miss and swapped 56 cells
one flavour slower for hold. No net was routed again::

  eco: round 0, 190 hold paths under 5.0 ps, or 15.0 ps from an input, 56 cells one flavour slower
  eco: round 1, 102 hold paths under 5.0 ps, or 15.0 ps from an input, 0 cells one flavour slower
  eco: 0 nets over the slew or capacitance limit
  route diff: 0 nets with changed wiring (0 of them without wiring now)
  route diff: 582 clock nets, 0 of them with changed or new wiring

Files (SPEF without its ``*DATE`` line, GDS by ``scripts/gds_digest.py``)::

  6_final.odb     9c9867a6f87b9428447d3c7f96686c5c
  6_final.v       e98d00516b434c060c12ea70ab33b6af
  6_final.def     099c7bc81c9e1f38abb01ce7e7e8fb08
  SPEF, undated   3da3bcaeaf7b412ee2c70d7b276c2b8c
  GDS, undated    e451ea9eb1702ba553509fa2ff9ee526

The LEF's PIN sections equal release 1.4's byte for byte (317 PIN blocks,
the 315 signal pins and the two supplies), and so does its outline, 223.02 x
111.51 um. The pictures ``doc/images/penpont_mkr_wide_tag_units.png`` and
``penpont_mkr_wide_tag_congestion.png`` were drawn from this database. The
routed usage peaks at 57% (M3), with no tile over 80%.

Sign-off
--------

The first full run (``signoff run signoff/penpont_mkr_wide_tag.toml
--record -j 8``, at ``6ed97bc``, from the working checkout, the own scripts
running beside it) wrote the release's 16 figures to ``runs/signoff.csv``::

  PASS  rtl          7 of 7 items passed, 1377 s
          note: not a full proof: 5 of 33588 compare points rest on 20000 random cycles (u_trace.u_cordic.queue[0][100], ...)
  PASS  gatesim      24 of 24 items passed, 1462 s
  PASS  mutants      2 of 2 items passed, 1482 s
          note: survivor 108 (control): .../mkr_align.sv:368: u_trace.trig_valid stuck at 1 as the condition of 'res_seq <= done_seq[trig_slot];', in the logic of u_align.res_seq
  PASS  faults       6 of 6 items passed, 225 s
  SIGNOFF PASS penpont_mkr_wide_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rtl check paired every register with release 1.4's ``[[retimed]]``
entries and no new one. Figures: setup +22.4 ps (func, SS: the FFT output
``f_re[7]`` to the trace unit's squarer), +209.4 (TT), +289.9 (FF), shift
+3.49 ns (SS); hold +12.4 ps (SS), +6.8 (TT), +1.2 (FF), each on the input
``scan_in[5]`` to ``cnt_acq_off_gray[14]``, a path from an input that the ECO
stage's flavour swaps could not lengthen (102 paths stayed under its margin of
15 ps from an input); worst slew 301.2 ps (``u_clocking.enable_root``'s SI
pin, SS; limit 320); worst capacitance 8.35 fF (FF); IR drop 2.07% on VDD and
2.05% on VSS at ``u_fft.u_twiddle0``; DRC 0 judged markers (17,995 stock
markers on 56 of 276 windows); workload power 61.9 mW (47.2 memories,
estimate); bench 19 of 19 and gatesim 24 of 24; trigger latency 295 and
frame period 256 in every run; coverage 99.6% of lines and 99.4% of
branches; mutants 30 of 30 (one more proved equivalent) and 19 of 20 with the
probes, 90% and 90% by the bench alone; cells 62,766 at synthesis, 67,844
placed; cell area 9,637 um2, 60.4% of the core routed.

Each ``[[fault]]`` was caught by the bench::

  cnt_frames_launched_only: caught by bench:run/test=reset_each,seed=3: CNT_FRAMES after rst_mem_n across records (134) reads 0000000f, expected 00000011
  no_tag_skip: caught by bench:run/test=edge,seed=12: ... segment 13 frame 0 record mismatch
  join_by_tag: caught by bench:run/test=stream_break,seed=11: ... segment 4 frame 0 record never arrived
  trigger_by_distance: caught by bench:run/test=stream_break,seed=11: ... 1 rf_trig pulses for segment 7, marker 11111

and ``reissue_decided_again`` and ``reset_window_held`` as in release 1.4.

Mutant 108 makes the alignment unit load ``res_seq`` in every cycle rather
than at ``trig_valid``. ``res_seq`` is read only with ``res_valid``, which
comes at most 80 cycles after the decision, and ``done_seq`` of the decided
frame's slot changes only when the frame four completions later completes,
which is at least 4N cycles after it, or 2N cycles after a later stream's
start. No input sequence reaches a difference, so no test of the bench can
catch it; it stands as a survivor. The mutants caught only by the probes are
release 1.0's 6, 20, 26 and 103, as in release 1.4.

The release run (``--release -j 8``, at ``c2f8e84``, from the working
checkout, where the lock is compared, beside CI's run)::

  PASS  rtl          7 of 7 items passed, 1318 s
  PASS  mutants      2 of 2 items passed, 1329 s
  PASS  faults       6 of 6 items passed, 198 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS penpont_mkr_wide_tag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its mutants check counts the bench alone: 27 of 30 and 18 of 20, with
release 1.0's survivors 6, 20, 26 and 103 and the new survivor 108. Its lock
check found the locked files unchanged, and its figures equal the first
run's.

Own scripts
-----------

The own scripts of release 1.5's group of ``scripts/signoff.sh``, each run
alone on the final database beside the sign-off: reference model 50 of 50;
four-state reset simulation 28 passed; scan shift 8 of 8 chains, 11,219 bits
with 0 mismatches; clock report 10 of 10 at SS, TT and FF
(``t01_clock_report.txt``: gates root, A, F and T at 31.0, 85.0, 91.5 and
93.7 ps at SS; latest leaf 293.7, 218.6 and 176.8 ps; clk_rf skew 50.8, 38.1
and 30.5 ps; at SS acq 11.9, dig 11.2, mem 45.7 and pclk 7.1 ps); SLVT 1.5%
(1,000 of 67,844 cells); the power ratio 4.45% (1.586 against 35.664 mW at TT,
397 analog and 323 digital events in the idle window; ``t01_power_ratio.txt``);
the floorplan check 27 of 27 (315 pins in release 1.0's order, 8 of 8
chains); the trunk rule report (``t01_ndr_report.txt``: 5 trunk nets and 20
delay chains, 216.9 um under the rule, 414.2 um of extra track); the
cross-block paths, all positive, the smallest the FFT output to the trace
unit at +22.4 ps.

CI
--

``.ci/run`` on a fresh clone of ``c2f8e84`` with an empty HOME, at nice 10
beside the release run: 31 passed, 0 failed, 23 min 15 s, with the five
placements side by side at three threads each.

make signoff
------------

``make signoff THREADS=15`` in the working checkout at ``4b6dd18`` (the
uncommitted changes were documents) found every stage of the six designs
built, ran release 1.1's timing check and the route diffs again, and ran
``scripts/signoff.sh``, three groups at a time at 5 threads each, from 23:04
to 00:48::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide_fix: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS penpont_mkr_wide_tag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  64 passed, 0 failed

Every own script of the six passed. The power ratios were those of f01 for
releases 1.0 to 1.4 (4.47%, 4.48%, 4.14%, 4.45% and 4.34%) and of t01 above
for release 1.5 (4.45%).

Not run
-------

Releases 1.0 to 1.4 were not rebuilt; a ``make fix`` in the working
checkout found every stage of release 1.4 built and reran only its route
diff. Release 1.5 had two DRC draws: the sign-off's default and ``--only drc
--seed 2`` (run on its own output folder afterwards: 0 judged markers, 18,606
stock markers in 16 rules on 56 of 276 windows).
