e04, fourth ECO run: the router on the change's database
========================================================

The routing step was rewritten (doc/eco.rst, ECO stage, step 5): the
detailed router now runs on the change's database itself, where every
release 1.0 net keeps its wiring as ordinary routed wiring, instead of in a
scratch copy with special wiring. A trial on e03's change database
(``7_change.odb``, 8 threads, by hand) ended with no marker after five
iterations; the flow's stage then ran with ``make edge THREADS=12`` in the
working build, on r13's database and e03's change (the change stage's inputs
were unchanged, so make kept it): route 1,106 s (the global router and the
database load about 250 s, the detailed router 856 s), final 80 s, views
114 s. The router's lines, from ``7_route.log``:

.. code-block:: text

   change_route: 7 nets with one pin left unrouted
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 2152.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 369.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 354.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   change_route: no router marker, every changed net routed

The 8-thread trial gave the same counts in every iteration and a routed
database equal byte for byte to the stage's (md5 of ``routed.odb`` and
``5_eco.odb``). ``change_route: 7 nets with one pin`` counts the 5 old read
data inputs and release 1.0's unread inputs ``apb_paddr[1:0]``, which have
no guides. The change
(``7_change.log``): 22 registers, 5 remade read data registers and 808
cells copied from the patched netlist, 7 flag gates, 837 logic cells in
all; 82,076 fill cells back in place and 1,248 that gave way; 1,169 nets to
route, 332 of them routed before. The wiring against release 1.0's final
database, ``runs/e04_route_diff.txt`` (``scripts/route_diff.py``, shape for
shape):

.. code-block:: text

   route diff: 68166 signal nets before, 69003 after
   route diff: 67646 nets with the same wiring
   route diff: 520 nets with changed wiring (5 of them without wiring now)
   route diff: 837 new nets (837 of them routed), 0 nets gone

So the wiring of 1,357 nets changed: the 1,169 nets that the change touched
(837 new and 332 of release 1.0 whose pins changed; the 5 old read data
inputs, which keep their driver alone, lost their wiring) and 188 release
1.0 nets that the change did not touch, which the router rerouted
(``runs/e04_route_other_nets.txt``). 16 of these are clock nets, among them
the clk_rf branch nets ``clk_rf_a``, ``clk_rf_f`` and ``clk_rf_t`` and the
roots of clk_acq, clk_dig and clk_mem. The router's log does not say which
marker moved each of them, and the ECO was meant to route only the nets
that it touches, so this is listed in the README's open items. 67,646 of
release 1.0's 68,166 signal nets keep their wiring shape for shape. The
netlist diff against r13 (``runs/e04_netlist_diff.txt``): 837 logic cells
added, 0 removed, 0 with a new master, 10 release 1.0 cells with a changed
connection (the D pins of ``res_flags[4:0]`` and ``apb_prdata[9:5]``),
1,248 fill and decap cells gave way and 1,715 new ones fill the gaps. The
flow's timing read (``7_check.log``, SS and FF with extracted parasitics):
worst setup +19.50 ps, worst hold +0.875 ps, no negative slack.

The sign-off, ``signoff run signoff/penpont_mkr_edge.toml -D
build=build/penpont_mkr_edge -j 8 --record --out build/signoff/e04``, with
the two pending rows of e01 still listed:

.. code-block:: text

   signoff 1.6d: penpont_mkr-edge (block, asap7); logs in build/signoff/e04
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  frozen       5 of 5 items passed, 207 s
   PASS  parasitics   3 of 3 items passed, 220 s
   PASS  electrical   13 of 13 items passed, 221 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  slack        42 of 42 items passed, 226 s
   PASS  crossings    20 of 20 items passed, 298 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 646 s
   PASS  clocks       34 of 34 items passed, 646 s
   PASS  constrained  19 of 19 items passed, 647 s
   PASS  sdc          24 of 24 items passed, 647 s
   FAIL  routing      6 of 7 items passed, 752 s
           fail pending/*: nothing fails under the pending row penpont_mkr-edge:routing: remove the row
   PASS  bench        19 of 19 items passed, 800 s
   PASS  coverage     3 of 3 items passed, 825 s
   PASS  macros       27 of 27 items passed, 885 s
   PASS  power        7 of 7 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 957 s
   PASS  ir           2 of 2 items passed, 1080 s
   FAIL  drc          3 of 4 items passed, 1096 s
           fail pending/*: nothing fails under the pending row penpont_mkr-edge:drc: remove the row
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  rtl          7 of 7 items passed, 1252 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=62120 die_area_um2=24361 core_area_um2=22738 cell_area_um2=9618.5 wire_length_um=3.3118e+05 power_mw=61.914 period_ns=0.941 setup_slack_ns=0.019496 hold_slack_ns=0.006127 timed_endpoints=43784 exceptions=80 excepted_endpoints=3144 max_delays_ns=15.791
   SIGNOFF FAIL penpont_mkr-edge (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

routing (0 rule violations, 0 shorts, 0 of 69,003 nets open) and drc (0
judged markers, 17,475 stock markers in the default draw) failed only on
their pending rows, under which nothing failed any more, so
``signoff/pending`` was emptied. Everything else passed, equiv and frozen
among them, which failed on e01. goals: 837 cells added (at most 2,511), 0
moved, 0 removed. Timing before and after, worst over modes and corners at
sign-off: setup +18.50 ps on r13, +19.50 ps on e04; hold +6.37 ps on r13,
+6.13 ps on e04 (FF, ``u_fft.u_delay4.taps[1][307]`` to
``u_fft.u_multiplier1.u_real.sum[26]``, ``runs/e04_worst_paths.txt``).

The own scripts of release 1.1 on e04's database (``make signoff``'s list,
run one by one): reference model 50 passed; four-state reset simulation 28
passed; scan shift through all 8 chains of the netlist with 0 mismatches;
clock report 10 of 10 at each of SS, TT and FF (``runs/e04_clock_report.txt``:
clk_rf 8,772 sinks, 17 of them new, pclk 338, 5 new; clk_rf gates root, A,
F and T at 31.5, 85.3, 93.7 and 98.3 ps and latest leaf 304.3 ps at SS,
clk_rf skew 51.5, 41.3 and 35.6 ps at SS, TT and FF); SLVT 1.5% of 68,328
cells, utilization 60.9%; idle-to-full standard-cell power ratio 4.42%
(1.576 against 35.678 mW at TT).

The layout picture ``doc/images/penpont_mkr_edge_eco.png`` is drawn by
``scripts/eco_picture.py`` from e04's final DEF, with the change's cell list
and the net list of ``scripts/route_diff.py``: release 1.0's cells grey,
memories dark grey, the 837 logic cells that the ECO added red (drawn 0.4 um
larger so that they show) and the 1,357 nets whose wiring changed light
blue. The long vertical wires run to the APB pins on the south edge. They
are the address and select nets, whose new loads in the copied read data
cones made the whole net route again. e04's LEF is r13's byte for byte
(``diff``), since the change keeps ports, pins and outline.

The stage's own checks were each seen to fail once on a bad input, with the
change database of e04 in a scratch folder and the router replaced in the
session by a Tcl procedure before ``flow/lib/change_route.tcl`` was sourced:
a router that routes nothing and reports no marker stopped the stage with
``change_route: 1164 changed nets have no wiring, first
clknet_leaf_42_clk_rf_t``, and one that reports a single short stopped it
with ``change_route: the router left 1 markers``; neither wrote
``5_eco.odb``. After the review of the routing step (doc/design_review.rst,
ER-8 and ER-9) the same two cases were run again on the changed script with
the same messages, and a third, a router that writes no report with an old
report left in the folder, stopped it with ``change_route: the router wrote
no marker report``. ``scripts/route_diff.py`` with a missing database ends with
``route diff: no database /nonexist.odb`` and status 1, and with release
1.0's final database on both sides it finds all 68,166 nets the same.

Two more DRC draws were run on e04's GDS, the file that the sign-off read:

.. code-block:: text

   signoff run signoff/penpont_mkr_edge.toml -D build=build/penpont_mkr_edge --only drc --seed 2 -j 4 --out build/signoff/e04_drc_seed2
   signoff run signoff/penpont_mkr_edge.toml -D build=build/penpont_mkr_edge --only drc --seed 3 -j 4 --out build/signoff/e04_drc_seed3

Both ended ``PASS  drc  3 of 3 items passed`` (522 s and 619 s), each on 52
of the die's 260 windows:

===================================== ============== ============== ==============
item                                  default draw   seed 2         seed 3
                                      (sign-off)
===================================== ============== ============== ==============
judged markers (drc_violations)       0              0              0
stock markers (drc_stock_markers)     17,475         17,658         17,905
===================================== ============== ============== ==============
