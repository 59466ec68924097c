r14-e05, ``make signoff`` from a fresh clone, and the release runs
==================================================================

``git clone`` of the project into an empty folder, with a copy of the lock's
reference files beside it so that the lock is compared, at commit ``d5eadd5`` (the new
ECO routing), then ``make signoff THREADS=12`` with no build folder. While
release 1.0's route stage ran, the clone was fast-forwarded to ``0fc9dc3``,
which changes only ``signoff/pending`` (the two rows of e01 removed),
``runs/signoff.csv`` (e04's figures) and the layout picture: no input of any
stage, so every stage ran on the same files as at ``0fc9dc3``, and the
sign-offs read that commit's pending list and record. Run r14 is release
1.0's part and e05 release 1.1's. The runs of e04's sign-off and DRC draws
shared the machine during r14's stages, so r14's times are longer than r13's:
synth 66 s, floorplan 64, place 373, cts 265, route 1,964, eco 190, final 100,
views 127; e05: edge synth 52, change 21, route 1,096, final 85, views 113.

r14's final database is r13's byte for byte (same md5 of ``6_final.odb``;
netlist, LEF and Liberty views equal too; the SPEF differs only in its date
line and the GDS in its time stamps), so every figure of r14 is r12's. e05's
``5_eco.odb`` and ``6_final.odb`` are e04's byte for byte, with equal netlist
and Liberty views, and its ``7_route_diff.txt`` gives the same counts.
The ECO's routed database has thus repeated at 12 threads (e04, e05) and
in the 8-thread trial on the same change database. Other thread counts were
not tried.

Release 1.0's release run, from the project's checkout where the lock is
compared, on r14's database:

.. code-block:: text

   signoff run signoff/penpont_mkr.toml --release -D build=<clone>/build/penpont_mkr -j 4 --out build/signoff/r14_release

   signoff 1.6d: penpont_mkr (block, asap7); logs in build/signoff/r14_release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  crossings    20 of 20 items passed, 715 s
   PASS  electrical   13 of 13 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 773 s
   PASS  corners      11 of 11 items passed, 774 s
   PASS  slack        42 of 42 items passed, 774 s
   PASS  routing      6 of 6 items passed, 823 s
   PASS  coverage     3 of 3 items passed, 843 s
   PASS  power        7 of 7 items passed, 1030 s
   PASS  bench        18 of 18 items passed, 1061 s
   PASS  constrained  19 of 19 items passed, 1121 s
   PASS  clocks       34 of 34 items passed, 1121 s
   PASS  sdc          24 of 24 items passed, 1122 s
   PASS  exceptions   3 of 3 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  macros       27 of 27 items passed, 1178 s
   PASS  gatesim      22 of 22 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1474 s
   PASS  mutants      2 of 2 items passed, 1658 s
   PASS  rtl          7 of 7 items passed, 1692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=62162 die_area_um2=24361 core_area_um2=22738 cell_area_um2=9541.4 wire_length_um=3.2582e+05 power_mw=61.896 period_ns=0.941 setup_slack_ns=0.018503 hold_slack_ns=0.006369 timed_endpoints=43740 exceptions=80 excepted_endpoints=3124 max_delays_ns=15.791
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's figures in r14's ``make signoff`` log: ``SIGNOFF PASS
penpont_mkr: 29 passed``, 784 s, and the own scripts of release 1.0 passed.
The release run above passed every group, mutants 27 of 30 and 19 of 20 by
the design's bench, and its record check compared against release 1.0's own
rows of ``runs/signoff.csv``.

Release 1.1's release run, from the same checkout, on e05's database:

.. code-block:: text

   signoff run signoff/penpont_mkr_edge.toml --release -D build=<clone>/build/penpont_mkr_edge -j 4 --out build/signoff/e05_release

   signoff 1.6d: penpont_mkr-edge (block, asap7); logs in build/signoff/e05_release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  frozen       5 of 5 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  crossings    20 of 20 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  electrical   13 of 13 items passed, 437 s
   PASS  slack        42 of 42 items passed, 439 s
   PASS  corners      11 of 11 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  power        7 of 7 items passed, 827 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  clocks       34 of 34 items passed, 922 s
   PASS  constrained  19 of 19 items passed, 922 s
   PASS  sdc          24 of 24 items passed, 923 s
   PASS  exceptions   3 of 3 items passed, 923 s
   PASS  coverage     3 of 3 items passed, 938 s
   PASS  bench        19 of 19 items passed, 964 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  macros       27 of 27 items passed, 1242 s
   PASS  gatesim      24 of 24 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  rtl          7 of 7 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1510 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=62120 die_area_um2=24361 core_area_um2=22738 cell_area_um2=9618.5 wire_length_um=3.3118e+05 power_mw=61.914 period_ns=0.941 setup_slack_ns=0.019496 hold_slack_ns=0.006127 timed_endpoints=43784 exceptions=80 excepted_endpoints=3144 max_delays_ns=15.791
   SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults

The configuration's ``design.json`` names the patched sources under the
checkout's own ``build/penpont_mkr_edge/src`` and the frozen start as the
checkout's ``build/penpont_mkr/6_final.odb``, so the RTL groups (design,
bench, coverage, mutants, rtl) read the working build's patched copy and
frozen compared against r13's database, while the physical groups read e05's
files through ``-D build``. The two patched copies are the same
(``diff -r``, no difference) and r13's database is r14's byte for byte. The
release run's record check compared all 15 figures against the rows that
e04's ``--record`` wrote (setup 0.019496 ns, hold 0.006127 ns, power
61.914 mW, within the command's tolerances, every one equal); mutants 27 of
30 (90%) and 19 of 20 (95%) by the design's bench, with release 1.0's four
survivors (6, 20, 26, 103); coverage 99.6% of lines and 99.4% of branches;
goals 837 cells added (at most 2,511), 0 moved, 0 removed; frozen 0 changes
of ports, pins, pin order, outline and placement.

The end of ``make signoff`` in the clone (``scripts/signoff.sh``), each step
with its time:

.. code-block:: text

   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == sign-off of release 1.0, every group in both modes: pass, 784 s
   == reference model: pass, 1 s
   == fft unit bench: pass, 23 s
   == trace unit bench: pass, 18 s
   == four-state reset simulation: pass, 1 s
   == scan shift through every chain of the routed netlist: pass, 344 s
   == clock report at ss: pass, 54 s
   == clock report at tt: pass, 51 s
   == clock report at ff: pass, 48 s
   == SLVT share and utilization: pass, 1 s
   == idle-to-full standard-cell power ratio: pass, 360 s
   SIGNOFF PASS penpont_mkr-edge: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   == sign-off of release 1.1, every group in both modes: pass, 747 s
   == reference model of release 1.1: pass, 6 s
   == four-state reset simulation of release 1.1: pass, 3 s
   == scan shift through every chain of the release 1.1 netlist: pass, 495 s
   == clock report of release 1.1 at ss: pass, 64 s
   == clock report of release 1.1 at tt: pass, 69 s
   == clock report of release 1.1 at ff: pass, 60 s
   == SLVT share and utilization of release 1.1: pass, 3 s
   == idle-to-full standard-cell power ratio of release 1.1: pass, 446 s
   20 passed, 0 failed

e05's sign-off figures equal e04's (setup 0.019496 ns, hold 0.006127 ns,
power 61.914 mW, 9,618.5 um2 of cells, 3.3118e+05 um of wire), and its
``--record`` wrote ``runs/signoff.csv`` again with no change. Its own
scripts gave e04's figures: clock report 10 of 10 at SS, TT and FF with
clk_rf skew 51.5, 41.3 and 35.6 ps and latest leaf 304.3, 226.0 and
182.9 ps; SLVT 1.5% of 68,328 cells; power ratio 4.42% (1.576 against
35.678 mW); scan shift through all 8 chains. r14's own scripts gave r12's:
power ratio 4.41%, the same scan shift and clock report.
