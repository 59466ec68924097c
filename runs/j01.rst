j01, release 1.6 laid out and signed off
========================================

Release 1.6 is release 1.5's sources with the record join repair of
``eco/join_reset`` (doc/join_reset.rst). j01 built it in the working
checkout, where the build folder of runs f01 and t01 was still in place, so
releases 1.0 to 1.5 were not built again. Every stage ran at 12 threads.

Cause
-----

Release 1.5's record unit paused its join while the record crossing was in
reset (``join_ready`` required ``!rst_cross_rf``). During the pause ``push``
went on until the event field queue was full, so the queue kept the fields
of the reset's first four frames, and every ``res_take`` replaced the held
result with the newest frame's. The held number and the head's then parted by
one for each frame that completed in the reset. Once more than 2^15 had
completed, bit 15 of ``res_seq_held - head_seq`` was set at the release:
``res_older`` was taken in every join, each later result was released
uncounted, the four old entries stayed at the head and every later frame's
fields met the full queue (``lost_queue``), until the difference passed
2^16. Releases 1.0 to 1.4 pause their join in the same way and order by the
tag difference.

The dev bench (the reset run with the new segment 7, built by Verilator as
the sign-off builds it) on release 1.5's RTL::

  BENCH FAIL at 8002410.007 ns: rst_mem_n held over 32832 frames, segment 7 frame 32836 record never arrived
  ... (the same for frames 32837 to 32855)
  BENCH FAIL at 8383467.550 ns: CNT_REC_LOST after rst_mem_n held over 2^15 frames (130) reads 00008051, expected 00008041
  BENCH FAIL at 8383527.550 ns: CNT_REC_WRITTEN after rst_mem_n held over 2^15 frames (144) reads 00000000, expected 00000014
  BENCH FAIL at 8383587.550 ns: CNT_FRAMES after rst_mem_n held over 2^15 frames (134) reads 00008065, expected 00008069

The same run on release 1.4's RTL failed with the same 23 lines, and on
release 1.0's and release 1.1's RTL (releases 1.2 and 1.3 have release
1.1's) with the same 20 lost records and CNT_REC_LOST and CNT_REC_WRITTEN
lines, plus release 1.0's CNT_FRAMES defect (F1 of the README) in segment 6
and at the end (``reads 00000014, expected 00008069``). On release 1.6's RTL
the run passed in 37 s (Verilator, 8.4 ms simulated). The run took 61, 49
and 54 s on the RTL of releases 1.0, 1.1 and 1.4, with the +max_errors=400
plusarg so that no run stopped at the bench's error limit.

The same bench built on release 1.5's final netlist (the sign-off's flat
netlist of run t01, with Verilator as gatesim builds it) took 1,692 s for the
reset run from one random start. The sign-off configuration of release 1.6
therefore sets ``patience`` to 10, and its design description states the
bench at 90 s (``signoff run --only lock,design,bench`` noted 80 s for all
runs).

Layout
------

Synthesis gave 62,877 cells (Yosys's count), and 54.3% gave release 1.5's
397 rows, 223.02 x 111.51 um. Stage times at ``5a1c4fa`` (``eco`` at
``4442bbb``)::

  synth 63 s, floorplan 62, place 354, cts 344, route 1952, eco 1100, final 88, views 140

The tree stage's repair left setup at +5.1 ps and inserted 2,828 hold
buffers (release 1.5: 2,840). The global route stage's repair inserted 93
buffers, resized 277 cells (258 by flavour), removed 3 and inserted 133 hold
buffers, and left one endpoint 0.8 ps under its 5 ps margin (+4.2 ps). The
detailed route converged::

  [INFO DRT-0199]   Number of violations = 14073.
  [INFO DRT-0199]   Number of violations = 1497.
  [INFO DRT-0199]   Number of violations = 826.
  [INFO DRT-0199]   Number of violations = 23.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The first ECO stage (the wide derivative's, at ``5a1c4fa``) read setup at
-0.76 ps after extraction (``u_fft.stage4_re[22]``) and stopped in the common
stage's setup repair::

  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

``4442bbb`` gives release 1.6's ECO stage its own setup step (doc/join_reset.rst,
section Layout). The stage then ran from the same routed database::

  worst slack max -0.76
  worst slack min 1.82
  eco: 1 drivers of slow nets to SLVT
  eco: setup round 0, 1 paths under 5.0 ps, 1 cells one flavour faster
  eco: round 0, 227 hold paths under 5.0 ps, or 15.0 ps from an input, 54 cells one flavour slower
  eco: round 1, 72 hold paths under 5.0 ps, or 15.0 ps from an input, 0 cells one flavour slower
  worst slack max 8.29
  worst slack min 1.82
  eco: 1 nets over the slew or capacitance limit
  eco: test_mode_buffered6260 split, 3 of 5 loads behind slew_split9572, 1.286 um from their centre
  [INFO DRT-0199]   Number of violations = 18.
  [INFO DRT-0199]   Number of violations = 0.
  route diff: 1 nets with changed wiring (0 of them without wiring now)
  route diff: 1 new nets (1 of them routed), 0 nets gone
  route diff: 598 clock nets, 0 of them with changed or new wiring

Files (SPEF without its ``*DATE`` line, GDS by ``scripts/gds_digest.py``)::

  6_final.odb     3b6ad97ec023bd77b709a0e39c2f8f73
  6_final.v       fcf986d158821e7c9f84f3b70b913979
  6_final.def     46340f629df7905cc98cebb3c2d39de2
  SPEF, undated   791185e57bb60d7636437065e9e824e2
  GDS, undated    d699fda311f5480af355e21f7e6e232d

The LEF's PIN sections equal release 1.5's byte for byte (317 PIN blocks,
the 315 signal pins and the two supplies), and so does its outline, 223.02 x
111.51 um. The pictures ``doc/images/penpont_mkr_wide_join_units.png`` and
``penpont_mkr_wide_join_congestion.png`` were drawn from this database. The
routed usage peaks at 67% (M2, at the die's lower edge), with no tile over
80%.

Sign-off
--------

The first full run (``signoff run signoff/penpont_mkr_wide_join.toml
--record -j 8``, at ``4442bbb``, from the working checkout, the own scripts
running beside it) wrote the release's 16 figures to ``runs/signoff.csv``
(``cb92158``)::

  PASS  drc          3 of 3 items passed, 2205 s
  PASS  gatesim      24 of 24 items passed, 2557 s
  PASS  rtl          7 of 7 items passed, 2611 s
  PASS  mutants      2 of 2 items passed, 2822 s
          note: survivor 107 (control): .../mkr_align.sv:368: u_trace.trig_valid stuck at 1 as the condition of 'res_seq <= done_seq[trig_slot];', in the logic of u_align.res_seq
  PASS  faults       7 of 7 items passed, 342 s
  SIGNOFF PASS penpont_mkr_wide_join: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures: setup +8.6 ps (func, SS: ``f_im[18]`` to the trace unit's squarer),
+240.0 (TT), +290.7 (FF), shift +3.52 ns (SS); hold +25.8 ps (SS), +14.4
(TT), +5.4 (FF), on a register pair of the FFT's fourth delay line at TT and
FF and on the register unit's synchronizer of the CNT_ACQ_OFF and CNT_DIG_OFF
Gray counts at SS (``j01_worst_paths.txt``);
worst slew 285.1 ps (``done_tag[12]``'s SI pin, SS; limit 320); worst
capacitance 8.31 fF (FF); IR drop 2.06% on VDD and 2.05% on VSS at
``u_fft.u_twiddle0``; DRC 0 judged markers (17,826 stock markers on 56 of
276 windows); workload power 61.9 mW (47.2 memories, estimate); bench 19 of
19 and gatesim 24 of 24; trigger latency 295 and frame period 256 in every
run; coverage 99.6% of lines and 99.4% of branches; mutants 30 of 30 (one
more proved equivalent) and 19 of 20 with the probes, 90% and 90% by the
bench alone; cells 62,866 at synthesis, 68,053 placed; cell area 9,648 um2,
60.4% of the core routed. The bench check noted ``the runs took 89 s in
all; over 40 s makes gatesim and mutants slow``; the reset run took about 24
to 28 minutes from each start on the final netlist, and every start passed.

The new ``[[fault]]`` was caught by the reset run, and release 1.5's six as in
t01::

  join_waits_reset: caught by bench:run/test=reset_each,seed=3: BENCH FAIL at 8002410.007 ns: rst_mem_n held over 32832 frames, segment 7 frame 32836 record never arrived

Survivor 107 is release 1.5's mutant 108 under a new number (the same
change of ``res_seq``'s load condition), which no input sequence reaches
(runs/t01.rst); the design was not changed for it.

The release run (``--release -j 8``, at ``cb92158``, from the working
checkout, where the lock is compared; the uncommitted changes were
documents)::

  PASS  gatesim      24 of 24 items passed, 2763 s
  PASS  rtl          7 of 7 items passed, 2780 s
  PASS  mutants      2 of 2 items passed, 2842 s
  PASS  faults       7 of 7 items passed, 410 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS penpont_mkr_wide_join: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its mutants check counts the bench alone: 27 of 30 and 18 of 20, with
release 1.0's survivors 6, 20, 26 and 103 (here 102) and release 1.5's 108
(here 107). Its lock check found the locked files unchanged, and its figures
equal the first run's.

Own scripts
-----------

The own scripts of release 1.6's group of ``scripts/signoff.sh``, each run
alone on the final database beside the sign-off: reference model 50 of 50
(the regenerated cases, the reset case among them, equal to the patched
ones); four-state reset simulation 28 passed; scan shift 8 of 8 chains,
11,219 bits with 0 mismatches; clock report 10 of 10 at SS, TT and FF
(``j01_clock_report.txt``: gates root, A, F and T at 30.9, 84.7, 89.8 and
91.0 ps at SS; latest leaf 297.6, 221.8 and 179.5 ps; clk_rf skew 42.3, 36.8
and 33.4 ps; at SS acq 17.6, dig 11.7, mem 29.3 and pclk 9.4 ps); SLVT 1.7%
(1,127 of 68,053 cells); the power ratio 4.45% (1.583 against 35.613 mW at
TT, 397 analog and 323 digital events in the idle window;
``j01_power_ratio.txt``); the floorplan check 27 of 27 (315 pins in release
1.0's order, 8 of 8 chains); the trunk rule report (``j01_ndr_report.txt``:
5 trunk nets and 21 delay chains, 219.7 um under the rule, 414.8 um of extra
track, the branches on M6); the cross-block paths, all positive, the
smallest the FFT output to the trace unit at +8.6 ps.

CI
--

``.ci/run`` on a fresh clone of ``4442bbb`` with an empty HOME, at nice 19
beside the first sign-off: 37 passed, 0 failed, 30 min 34 s, with the six
placements side by side at two threads each.

make signoff
------------

``SIGNOFF_ONLY=release_1_6 SIGNOFF_GROUPS=1 make signoff THREADS=15`` in the
working checkout at ``d11e69d`` found every stage of the seven designs built,
ran release 1.1's timing check and the route diffs again, and ran release
1.6's group of ``scripts/signoff.sh`` at 15 threads, from 05:22 to 06:35::

  SIGNOFF PASS penpont_mkr_wide_join: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  12 passed, 0 failed

Its own scripts gave the figures above again (power ratio 4.45%, gate root
30.9 ps, clk_rf skew 42.3 ps at SS).

Not run
-------

Releases 1.0 to 1.5 were not rebuilt; their stage inputs are unchanged since
t01. Release 1.6 had one DRC draw, the sign-off's default. The reset run's
new segment was run on the RTL of releases 1.0, 1.1, 1.4 and 1.5 and on
release 1.5's final netlist only in the dev runs above, outside the
sign-off.
