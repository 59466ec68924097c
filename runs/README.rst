====
Runs
====

Each run is named by its number. Timing is at SS with the functional-mode SDC
unless the row says otherwise; before the clock tree the clocks are ideal and
hold is not repaired, so hold figures of those stages are left out. Area is the
standard-cell area without macros.

==== ===================== ========== ========= ====== ========= ======== ======= ========= =======
run  stage reached         cells      clk_rf    clk_rf hold WNS  overflow DRC     area um2  record
                                      WNS ps    TNS ps ps
==== ===================== ========== ========= ====== ========= ======== ======= ========= =======
r01  synthesis             60,503     n/a       n/a    n/a       n/a      n/a     8,228     r01-r02
r02  global placement      61,805     -47.9     -310.8 n/a       n/a      n/a     9,052     r01-r02
r03  clock tree            70,246     -0.2      -0.2   -197.7    n/a      n/a     n/a       r03
r04  global placement      61,743 (1) -62.7     -218.9 n/a       n/a      n/a     7,980 (1) r04
r05  global placement      61,890 (1) -11.4     -90.7  n/a       n/a      n/a     7,998 (1) r05
r06  clock tree            61,890 (1) -13.2     -17.7  9.3       n/a      n/a     n/a       r06
r07  global route, repair  70,572     -0.001    n/a    10.0      not read n/a     n/a       r07
r08  detailed route, final 70,572     +22.2 (2) n/a    0.95 (2)  n/a      0       n/a       r08
r09  detailed route, final 69,889     +19.5 (3) n/a    -0.54 (3) none     116 (4) 9,880     r09
r09e ECO on r09 routing    69,889     see r09e  n/a    see r09e  n/a      n/a     9,880     r09e
r10  detailed route, ECO   67,586     +18.0 (3) n/a    +5.85 (3) none     116 (4) 9,566     r10
r10c clock groups of r10   67,586     n/a       n/a    n/a       n/a      n/a     9,566     r10c
r10g GDS of r10 again      67,586     n/a       n/a    n/a       n/a      0 (5)   9,566     r10g
r11  clock tree, new trunk 67,048     +0.45 (6) n/a    +10.0 (6) n/a      n/a     n/a       r11
r11b clock tree, reviewed  67,048     +0.45 (6) n/a    +10.0 (6) n/a      n/a     n/a       r11
r12  clean checkout, all   67,491     +18.5 (3) n/a    +6.4 (3)  none     0 (7)   9,541     r12
r13  1.0 rebuilt, new host 67,491     +18.5 (3) n/a    +6.4 (3)  none     0       9,541     r13
==== ===================== ========== ========= ====== ========= ======== ======= ========= =======

(1) cells and area at synthesis. (2) the flow's report with extracted parasitics, not sign-off.
(3) sign-off, worst over modes and corners. (4) M4.S.2 markers on the 52 of 260 windows that the DRC deck sampled.
(5) judged markers in each of three draws of 52 windows (default, ``--seed 2``, ``--seed 3``).
(6) the flow's repair result at the tree stage, with the setup and hold margins, placement estimate.
(7) judged markers in the default draw of the r12 sign-off, and in ``--seed 2`` and ``--seed 3`` run on r12's GDS afterwards with ``--only drc``.

Records
=======

r01-r02, first synthesis and trial placement
--------------------------------------------

The first synthesis of the complete RTL gave 60,503 cells against the plan's
50,000, with 10,481 flip-flops. The three FFT multipliers, the trace unit's
power, level and CORDIC pipelines and the 256-bit record registers account for
most of the difference, so the specification's planned size was corrected and
nothing was cut. The trial placement at 54% starting utilization met the
functional constraints on every clock but clk_rf:

.. code-block:: text

   group           setup WNS    setup TNS violators
   clk_acq            326.56          0.0         0
   clk_dig            583.02          0.0         0
   clk_mem            124.65          0.0         0
   clk_rf              -47.9       -310.8        23
   pclk              3559.83          0.0         0

The worst clk_rf path (-47.9 ps) is the alignment unit's 48-bit frame start
increment, ``u_align.next_start[8]`` to ``u_align.next_advanced[47]``, which
synthesis maps as a chain of 26 NAND and NOR gates. Its value is used only at
the next frame opening, N cycles later, so the fix is in the RTL (a split
increment with a registered carry) or in the adder mapping, not an exception.
SLVT cells were 1.1% of the cells (``scripts/cell_share.tcl``).

r03, first clock tree
---------------------

The clock tree stage on the r02 placement repaired clk_rf setup to -0.2 ps.
Hold is repaired in the routing stage. ``scripts/clock_report.tcl`` at SS with
placement parasitics gave:

.. code-block:: text

   clk_rf insertion at gate root                    78.8 ps  limit  120.0  pass
   clk_rf insertion at gate A                      171.3 ps  limit  120.0  FAIL
   clk_rf insertion at gate F                      198.4 ps  limit  120.0  FAIL
   clk_rf insertion at gate T                      258.9 ps  limit  120.0  FAIL
   clk_rf insertion at the latest leaf             509.5 ps  limit  350.0  FAIL
   clk_rf skew                                     387.4 ps  limit   80.0  FAIL
   clk_acq skew                                     16.4 ps  limit   80.0  pass
   clk_dig skew                                      8.2 ps  limit   80.0  pass
   clk_mem skew                                     98.5 ps  limit   80.0  FAIL
   pclk skew                                        18.8 ps  limit   80.0  pass

The regional gates hang far down the trunk, and the ungated clk_rf registers
(enable registers and synchronizers beside the root) are clocked about 400 ps
before the leaves. The flow was changed afterwards to build and time the trunk
ahead of the trees and to delay the ungated registers to the gated mean; that
version has not been measured yet.

The same report on a database without a clock tree (the r02 placement) failed
every insertion and skew item, which shows that the script fails on a bad
input.

r04, synthesis with the trigger fix and placement
-------------------------------------------------

After the alignment unit stopped passing the trigger decision of a frame cut
off by a stop, synthesis gave 61,743 cells and the core became 187.9 x
125.3 um (die 194.4 x 129.6 um). Placement reached -62.7 ps on clk_rf, again on
the frame start increment (``u_align.next_start[7]`` to
``u_align.next_advanced[47]``), so this path is the first RTL change for the
next run. The early sign-off (``signoff run --early``) on this placed database
passed lock, placement (taps), sdc, constrained and exceptions after the idle
ports of each mode were given budgets in ``signoff/penpont_mkr.toml``; before
that change it failed ``sdc`` on the scan ports in ``func`` and the functional
ports in ``shift``, whose budgets the specification's limits give in the other
mode only.

r05, split frame start sum and bus ports
----------------------------------------

The frame start sum of the alignment unit now takes two cycles with a
registered carry between its halves. Its value is used only at the next frame
opening, N cycles after the frame start changes, so this is a pipeline of the
RTL and no timing exception. Synthesis also stopped splitting the ports into
single bits. Signoff's gate-level simulation had refused the split netlist:

.. code-block:: text

   error synth/build: the synth netlist lacks the RTL's ports rf_iq_data, rf_trig_marker, acq_evt_time, dig_evt_time, rec_tdata and 5 more

Synthesis gave 61,890 cells. The core is 184.7 x 123.1 um (die 191.2 x
127.4 um), and global placement reports 56.3% utilization. Placed timing at SS:

.. code-block:: text

   func     group           setup WNS    setup TNS violators
            clk_acq            281.39          0.0         0
            clk_dig            597.27          0.0         0
            clk_mem            129.22          0.0         0
            clk_rf             -11.36        -90.7        20
            pclk              3551.22          0.0         0
   shift    clk_rf             4437.3          0.0         0
            (every other clock and group met)

The worst clk_rf path is now the trace unit's CORDIC step, from
``u_trace.u_cordic.step[10]`` to ``u_trace.u_cordic.y[24]`` (-11.4 ps, 29
cells), the one-hot shift select ahead of the 27-bit add. The floorplan check
passed 23 of 23 items, SLVT cells were 1.1% and utilization after placement
repair 59.0% (``scripts/cell_share.tcl``). The worst clk_rf path is kept in ``r05_place_func_worst.txt``. ``scripts/scan_shift.sh`` traced
eight chains on this database (2,183 registers in each clk_rf chain, 615 in
clk_mem, 436 in clk_acq and in clk_dig, 321 in pclk) and shifted 11,020 bits
through them with no mismatch in Icarus (8 passed, 0 failed). With the
expected inversion of chain 3 flipped in its include file, the same netlist
gave 512 mismatches in chain 3 and ``7 passed, 1 failed``, so the check fails
on a bad input.

r06, clock tree with the trunk built first
------------------------------------------

The flow now builds and times the clk_rf trunk ahead of the trees, delays the
ungated clk_rf registers toward the gated mean and hangs the macro clock pins
on the nearest register leaf. On the r05 netlist, after timing repair in the
clock tree stage, the functional mode at SS and FF gave:

.. code-block:: text

   group           setup WNS    setup TNS violators   hold WNS     hold TNS violators
   clk_acq            256.05          0.0         0      10.34          0.0         0
   clk_dig            578.95          0.0         0       8.48          0.0         0
   clk_mem             58.83          0.0         0       9.62          0.0         0
   clk_rf             -13.24        -17.7         2       9.28          0.0         0
   pclk              3529.71          0.0         0      10.57          0.0         0

``scripts/clock_report.tcl`` at SS with placement parasitics:

.. code-block:: text

   clk_rf insertion at gate root                    41.7 ps  limit  120.0  pass
   clk_rf insertion at gate A                      121.0 ps  limit  120.0  FAIL
   clk_rf insertion at gate F                      148.0 ps  limit  120.0  FAIL
   clk_rf insertion at gate T                      208.1 ps  limit  120.0  FAIL
   clk_rf insertion at the latest leaf             462.8 ps  limit  350.0  FAIL
   clk_rf skew                                     341.8 ps  limit   80.0  FAIL
   clk_mem skew                                     73.8 ps  limit   80.0  pass

Against r03 the gates moved 50 to 77 ps earlier and clk_mem now meets its skew
limit. The trunk still misses 120 ps at gates F and T, and the leaves of the
deepest region (T, east) arrive 463 ps after the pin. The earliest clk_rf
registers (the ungated enable registers and synchronizers near the root) arrive
at about 120 ps, so the domain's skew stays far above 80 ps. The next changes
are a stronger trunk (wider buffers on M6 and M7 at fixed places) and a
shallower tree below gate T.

r07, global route and repair
----------------------------

Global routing of r06 on M2 to M7, with parasitics estimated from the global
routes, found clk_rf at -70.2 ps (worst endpoint ``sample_count[37]``, the
input unit's 48-bit sample counter). Setup repair brought the worst endpoint
to -0.001 ps with 169 resized instances (149 of them Vt swaps) and 66 buffers,
and hold repair inserted 149 buffers for +10.0 ps:

.. code-block:: text

   final |  2 | 169 | 66 | 0 | 0 | +0.0% | -0.001 | -10330.8 | 0.0 | 0 | u_trace.u_cordic.x\[19\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 149 hold buffers.
   final |  0 | 149 |  0 | +0.1% | 10.008 | 0.000 | u_fft.u_delay4.taps[1][249]$_DFF_P_/SI

The congestion figures of this global route were not read: the stage's log
does not hold them. Detailed routing of the 70,572 cells followed and took about 65 minutes at 8
threads (23 GB peak). Its log then showed no iterations, which made it look
stalled at the pin access step; the flow now logs them. The result is run r08.

r08, detailed route, final database and GDS
-------------------------------------------

The routed r07 database was finished (fill, final database, GDS by KLayout
with the platform's layer map, timing views). The flow's own reports with
extracted parasitics met both modes, with clk_rf setup at +22.2 ps and hold at
+0.95 ps. ``signoff run --only routing`` on ``6_final.odb`` found no marker:

.. code-block:: text

   router_violations 0
   wire_length_um 335209.696
   vias 657021

A sign-off run of the timing and layout groups on an earlier write of the
same routed block passed placement, grid, macros, corners and parasitics, and
found these misses, whose report was replaced by later runs:

* routing, 21,000 minimum-area and corner markers, because the final database
  was written after extraction, which drops the router's patches; the flow
  now writes it first, and the routing check above is clean;
* slew at 50 tie-cell pins up to 3.6 ns, because one tie cell fed every
  constant across the die; the flow now gives each constant load its own tie
  cell, which has not been through routing yet;
* hold at FF missed by 3.3 ps at one endpoint (``scan_in[4]`` to
  ``u_regs.mem_answer[9]/SI``);
* port skew on clk_rf of 60 ps against the 47 ps allowed;
* clock slew at TT of 108 ps against 60 ps on 65 pins.

Power and IR did not run, because ``power.workload`` named no bench run; it
now names ``test=workload,seed=1``. DRC, LVS, equivalence, crossings and
gate-level simulation of the routed netlist were not run. The routed block is
of the RTL of commit ``484c5b8``; the tie-cell and macro clock changes of the
flow came after it and have not been routed.

r08, sign-off groups on the routed block
----------------------------------------

With the r08 files copied aside (``signoff run ... -D build=build/r08``), the
timing group and then every layout, logic and function group but the bench
were run on the routed block. Timing, from the command's own lines:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003274 ns (at least 0), scan_in[4] to u_regs.mem_answer[9]$_DFFE_PP_/SI
   FAIL  clocks       30 of 34 items passed
           fail port_skew/func/SS/clk_rf: 0.060236 ns (at most 0.04705), u_input.port_valid$_SDFF_PP0_/CLK at 0.2711, mean 0.3314; 33 of 47 port registers over
           fail slew/func/TT: 108.23 ps (at most 60), u_fft.table1_we$_SDFF_PP0_/CLK; 65 of 10590 pins over
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 50 pins over; worst u_rst_rf.stage1_n$_DFF_PN0_/D 3.567 ns (at most 0.32)
   PASS  parasitics, corners, sdc, constrained, exceptions
   figures: setup_slack_ns=0.022202 hold_slack_ns=-0.003274

The 47 clk_rf port registers are the input unit's capture registers in
region A and the scan ports of chains 0 to 3, clocked 60 ps before the
domain's mean. The clock slew misses are leaf nets up to 46 um long, the
ungated clk_rf net (40 loads over 94 x 37 um) and the macro clock pins that
r08 still hung on the leaves. The electrical misses are the single tie nets
that the flow has since replaced. These three are what the ECO stage
(``flow/lib/eco.tcl`` with ``flow/penpont_mkr/eco.tcl``) now repairs: on the
r08 routing, without rerouting, it brought the early port registers within
20 ps of the mean in two rounds and left hold at +10 ps after repair.

The other groups:

.. code-block:: text

   PASS  placement, size, grid, equiv, lvs, macros, gatesim (22 of 22)
   PASS  power        power_mw=65.318
   FAIL  ir           fail drop/VDD: 4.398 % (at most 3), 30.8 mV at u_fft.u_delay3.g_rf32x46.u_macro
   FAIL  drc          fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
   FAIL  rtl          fail registers: 352 of 10414 registers' next states differ from the RTL
   FAIL  crossings    fail unlisted/func: 1910 crossings with no [[crossing]] entry
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
   N/A   antenna      the kit has no antenna rules

Crossings and structure pass on the same block since the crossing entries
and the allowed address bits were added to ``signoff/penpont_mkr.toml``.
The registers that the ``rtl`` check reads as different are the alignment
unit's ``field_offset`` array, the CORDIC ``queue`` and the event fields they
feed. Synthesis maps both arrays as memories under its own word layout, so
their flip-flops do not pair with the RTL's by name, while ``equiv`` (final
against synthesized netlist) and ``gatesim`` pass. Both arrays are now listed
under ``[[retimed]]``, so that what they feed is compared by random runs.
The IR drop sits on the small macros on the south and north edges, each
taken at 3 mW, which only one or two core M5 straps reach. The DRC markers
lie where the router's M4 wires meet the 24 nm pins on the logic side of
four macros (both orientations), on the 52 windows that the deck sampled.

r09, the complete sign-off run
------------------------------

The flow was rebuilt from placement with a tie cell for every constant load,
each macro clock pin behind its own buffer and a hold margin of 10 ps.
Detailed routing took 69 minutes at 8 threads and left no marker. The ECO
stage of that time repaired timing and rerouted incrementally, and its
detailed route reached over a million markers at 70% of its first iteration,
so it was stopped and the final stage was run on the routed database as it
stood. ``signoff run signoff/penpont_mkr.toml -D build=build/r09`` then ran
every group in both modes and at every corner on the routed GDS:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, equiv, crossings, lvs, parasitics, corners,
         routing, exceptions, constrained, sdc, power, coverage, gatesim, macros, mutants, rtl, goals
   FAIL  slack        fail hold/func/FF: -0.000537 ns (at least 0), scan_in[4] to u_regs.mem_answer[9]$_DFFE_PP_/SI
   FAIL  clocks       fail port_skew/func/SS/clk_rf: 0.060705 ns (at most 0.04705); 33 of 47 port registers over
                      fail slew/func/TT: 95.088 ps (at most 60), rst_rf_apb$_DFF_P_/CLK; 33 of 10590 pins over
   FAIL  electrical   fail slew/func/SS: 50 pins over; worst _079745_/B1 0.3522 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 4.3991 % (at most 3), 30.8 mV at u_fft.u_delay3.g_rf32x46.u_macro
   FAIL  drc          fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
   ERROR record       runs/signoff.csv has no row for penpont_mkr
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=61879 die_area_um2=24361
            core_area_um2=22738 cell_area_um2=9879.6 power_mw=65.227 setup_slack_ns=0.019539 hold_slack_ns=-0.000537
   SIGNOFF FAIL penpont_mkr (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record

The electrical misses are one net: a BUFx24 that placement gave 128 loads
over 15 x 16 um, whose slew rose to 352 ps at SS and 387 ps at FF once routed.
The clock misses are those of r08 less the macro clock pins. The DRC markers
all lie 24 and 48 nm inside the logic-side edge of the macros: the kit's
abstract of ``fakeregfile_128x64`` (and of the record banks and window table)
puts each 24 nm signal pin on M4 at x = 0 to 0.024 um, and a supply stripe at
the same height from x = 0.048 um, for example ``wmask_in[6]`` at y = 22.704
to 22.728 um beside the stripe at y = 22.656 to 22.752 um. The spacing of
24 nm is in the macro's own abstract and no routing of the block takes part
in it; it stands as a pending item of the tool. The mutant survivors are the
four of r05, none of which a port-level test can see (see the design review).

The project's own scripts on r09: the SLVT share is 1.4% of 69,889 cells and
the utilization 62.1% (``scripts/cell_share.tcl``). The clock report at SS
with the routed SPEF (``scripts/clock_report.tcl``):

.. code-block:: text

   clk_rf insertion at gate A                      118.7 ps  limit  120.0  pass
   clk_rf insertion at gate F                      144.9 ps  limit  120.0  FAIL
   clk_rf insertion at gate T                      198.1 ps  limit  120.0  FAIL
   clk_rf insertion at the latest leaf             419.1 ps  limit  350.0  FAIL
   clk_rf skew                                     300.4 ps  limit   80.0  FAIL
   clk_acq skew 6.8, clk_dig skew 6.5, clk_mem skew 60.2, pclk skew 13.6 ps  pass

At TT only gate T (138.3 ps) and the clk_rf skew (220.4 ps) miss, and at FF
only the clk_rf skew (175.8 ps). The full text is in ``runs/r09_clock_report.txt``.

r09e, threshold-flavour ECO on the r09 routing
----------------------------------------------

The ECO stage was rewritten to leave the routing alone: cells only change
their threshold flavour, which keeps footprint and pins. On the r09 routing,
with parasitics extracted in the stage and read for each corner, it moved the
driver of the 128-load net to SLVT, which took setup from -6.24 to +1.95 ps
in the flow's view, and made two cells on the failing hold paths one flavour
slower, which took hold from -0.17 to +0.24 ps. The net itself kept its slew
(385 ps at FF), since the wire, not the driver, sets it. The routing stage
now repairs slew and capacitance once more on the global-route estimate, and
the clock nets and port registers are repaired in the tree stage, so that
these misses do not reach the routed database.

r10, macro grid, clock repair in the tree stage and flavour ECO
---------------------------------------------------------------

The flow of commit ``fc8fa9a`` was run from the floorplan: M5 straps at a
fifth of the core pitch over every macro, leaf clusters of at most 20 um, the
clock repair in the tree stage (seven clock nets split, the 33 early clk_rf
port registers and 17 clk_mem ones delayed to their domain's mean in two
rounds), slew and capacitance repaired again at global route (four nets, seven
buffers) and the flavour ECO on the routed database (34 cells one flavour
slower for hold, hold +0.76 to +1.73 ps and setup +18.0 ps in the flow's
view). Detailed routing left no marker.

The first write of the ECO database came after an extraction in the same
session, which rewrites the wires and drops the router's end extensions and
patches. Sign-off on it passed slack, clocks, electrical and ir, and failed
routing (15,553 M2 minimum-area markers and corner spacing), drc (16,053 V1
enclosure markers among others) and lvs (six wire ends missing from the GDS):

.. code-block:: text

   PASS  slack, clocks, electrical, parasitics, corners, sdc, constrained, exceptions, power, gatesim, macros
   FAIL  routing      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  ir           VDD 2.37 %, VSS 2.61 % (at most 3)

The ECO stage now takes its parasitics from an extraction in a session of its
own (``flow/lib/extract.tcl``) and writes the database it read, changed only
in cell flavours.

With that change the ECO and final stages were run again on the same routing,
and the complete ``signoff run signoff/penpont_mkr.toml -D build=build/r10
--record`` gave:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, crossings, coverage, bench, parasitics, equiv,
         electrical, slack, corners, lvs, power, constrained, clocks, sdc, exceptions, routing, gatesim,
         ir, macros, mutants, rtl, goals
   OPEN  drc          fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' [open: tool: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.017976 hold_slack_ns=0.005848 port_skew_ns=0.0268 clock_slew_ps=43.9
            ir_drop_pct=2.611 power_mw=62.207 cell_area_um2=9565.7 synth_cells=61879 die_area_um2=24361
   SIGNOFF OPEN penpont_mkr (not signed off): 27 passed; open: drc

``runs/signoff.csv`` is the command's own record of these figures, written by
``--record`` in this run. The only open item is the DRC rule inside the kit's
macro abstracts described under r09. The project's own scripts on r10:

.. code-block:: text

   scripts/scan_shift.sh     11020 bits compared over 2695 cycles, 0 mismatches, 8 passed, 0 failed
   scripts/power_ratio.sh    idle 1.500 mW, workload 35.642 mW, ratio 4.21%, limit 15%: pass
   scripts/cell_share.tcl    67,586 cells, SLVT 897 (1.3%), utilization 60.7%
   scripts/clock_report.tcl  SS: gates A, F, T 126.9, 153.2, 207.9 ps (limit 120), latest leaf 421.5 ps
                             (limit 350), clk_rf skew 294.6 ps (limit 80); acq 19.3, dig 19.3, mem 54.1,
                             pclk 11.0 ps pass. TT: gate T 144.3 ps and clk_rf skew 214.6 ps miss.
                             FF: clk_rf skew 170.0 ps misses.

Against r09 the smaller leaf clusters and the port register buffers cost a few
picoseconds at the gates, and the clk_rf tree still misses its own insertion
and skew targets. The full clock report is ``runs/r10_clock_report.txt`` and
the worst path of each mode and corner ``runs/r10_worst_paths.txt``.

r10c, where the clk_rf arrivals of r10 come from
-------------------------------------------------

``scripts/clock_report.tcl`` now lists each group of sinks below the clk_rf
pin (the ungated registers, the registers of gates A, F and T, the macro
clock pins) and the clk_mem gate's group, with its sink count, earliest and
latest arrival, the number of cells from the pin and every stage on the way
to its latest sink. Run on r10's routed database and SPEF at SS
(``DB=build/r10/6_final.odb CORNER=ss SPEF=build/r10/6_final.spef``):

.. code-block:: text

   group ungated     40 sinks  early  311.1  late  367.0 to  421.5 ps  levels  6  latest u_clocking.drain_count[4]
       stage   91.4 ps  rf_ungated_delay6410         HB4xp67_ASAP7_75t_L    at   50.4   82.3
       stage   67.0 ps  rf_ungated_delay6411         HB4xp67_ASAP7_75t_L    at   50.0   82.6
       stage   81.8 ps  rf_ungated_delay6412         HB4xp67_ASAP7_75t_L    at   50.3   83.4
   group A         1041 sinks  early  242.2  late  284.5 to  360.4 ps  levels  8  latest u_input.port_data[26]
   group F         3947 sinks  early  267.2  late  313.4 to  376.4 ps  levels  9
   group T         3717 sinks  early  322.4  late  380.4 to  403.3 ps  levels 11  latest u_align.u_read_dig.head_time[17]
       stage   54.4 ps  u_clocking.u_gate_root.u_icg ICGx2_ASAP7_75t_R      at    4.7   63.7
       stage   29.9 ps  rf_trunk_A6394               BUFx12f_ASAP7_75t_L    at   15.7   64.0
       stage   29.0 ps  rf_trunk_F6393               BUFx12f_ASAP7_75t_L    at   39.7   64.0
       stage   28.4 ps  rf_trunk_FT6392              BUFx12f_ASAP7_75t_L    at   79.4   64.0
       stage   20.9 ps  rf_trunk_T6391               BUFx12f_ASAP7_75t_L    at  118.9   63.5
       stage   28.7 ps  u_clocking.u_gate_t.u_icg    ICGx2_ASAP7_75t_R      at  119.1   63.7
       stage   32.2 ps  clkbuf_0_clk_rf_t            BUFx12f_ASAP7_75t_L    at  118.1   65.6
       ...
       stage   50.7 ps  clkbuf_leaf_14_clk_rf_t      BUFx8_ASAP7_75t_L      at   63.2   97.2
   group macros      11 sinks  early  257.1  late  299.8 to  390.3 ps  levels  9  latest u_fft.u_twiddle1.g_ram64x28.u_macro
   group clk_mem    590 sinks  early  180.5  late  214.6 to  268.7 ps  levels  6

The 107 ps sinks are not in any of these groups. They are the enable
registers of gates A, F and T, which sit beside their gates on the trunk taps
and are clocked with them (``u_clocking.enable_a`` at 107.6 ps early and
126.9 ps late, ``enable_f`` at 153.2 ps and ``enable_t`` at 207.9 ps late).
The latest sink, at 421.5 ps, is not behind gate T either. It is an ungated
register behind the three HB4xp67 delay cells (240 ps) that brought the
ungated group to the gated mean of the tree stage (364.6 against 370.5 ps in
``4_cts.log``), a mean that was itself beyond the leaf limit. r10's skew of 294.6 ps is the distance between these two
extremes.

Gate T's own subtree adds 195 ps (207.9 to 403.3 ps): the gate itself, an
ICGx2, and five buffer levels, of which the leaf stage (BUFx8 on a 20 um
cluster) is the largest at 50.7 ps. Gate T arrives late because it sits four
loaded stages from the root gate on a chain in which every tap buffer drives
its own loads and the next buffer, behind a root ICGx2 that needs 54.4 ps to
drive the first one. The port net also reached 50 um across the die to the
ungated buffer, which puts the root itself at 45.4 ps. The regional trees
were built separately, and nothing brought their latencies together: region
A's registers average about 60 ps earlier than region T's.

r11 and r11b, the star trunk and the leaf balance at the tree stage
--------------------------------------------------------------------

The distribution of the specification's section clk_rf distribution was
first tried on r10's placement with the trunk alone. The star with one
branch buffer per gate put gate T at 122 ps at 62% of the core width, 106 ps
at 45% and 99 ps at 35% (SS, flow estimate). A BUFx24 branch and an ICGx8DC
for gate T gave 117.9 ps at 45%, worse than BUFx16f and ICGx5, whose CLK pin
loads the branch less, so the plan keeps the smaller cells and 45%.

A balance of whole groups (ungated, A, F, T, each enable register, each
macro) to the latest region's mean was tried next on the same placement. It
left region F's own tree spread (283 to 357 ps) and the ungated tree's
(233 to 386 ps) in place, so the skew stayed at 153 ps. Balancing leaf by
leaf replaced it.

Run r11 is the floorplan and placement of the new gate positions and cells,
with the scan swap fix, followed by the tree stage. Its tree stage passed
every clock report item at SS, TT and FF with the placement estimate, and
was given to the review whose cases are CR-1 to CR-10 of the design review.
Run r11b is the tree stage again on r11's placement with the review's fixes
(chains ahead of the leaf buffers and beside their loads, slew repair after
the balance, port registers aligned last). From ``4_cts.log`` and the clock
report (``DB=.../4_cts.odb CORNER=ss``, placement estimate):

.. code-block:: text

   clock: 336 clk_rf leaves, latest sink 322.6 ps, target 282.6 ps, 26.0 ps per delay buffer
   clock: balance pass 0, 57 leaves delayed, 131 delay buffers in all, sinks at 268.5 to 315.6 ps
   clock: balance pass 1, 1 leaves delayed, 132 delay buffers in all, sinks at 269.0 to 315.6 ps
   clock repair: clk_rf, 47 port registers, mean 297.3 ps, 0 early by over 20 ps, latest 13.2 ps after the mean
   clk_rf insertion at gate T                      100.5 ps  limit  120.0  pass
   clk_rf insertion at the latest leaf             315.6 ps  limit  350.0  pass
   clk_rf skew                                      46.6 ps  limit   80.0  pass

===================================== ============ ============ ============
item (SS, placement estimate)         r10 tree     r11b tree    limit
===================================== ============ ============ ============
gate root                             41.7 ps      33.2 ps      120 ps
gate A                                121.1 ps     88.7 ps      120 ps
gate F                                148.0 ps     95.7 ps      120 ps
gate T                                208.2 ps     100.5 ps     120 ps
latest clk_rf sink                    432.9 ps     315.6 ps     350 ps
clk_rf skew                           311.8 ps     46.6 ps      80 ps
clk_rf skew at TT and FF              n/a          39.0, 35.9   80 ps
hold buffers after the tree           3,222        2,855
===================================== ============ ============ ============

The r10 column is the clock report on r10's tree-stage database with the
platform's clock wire estimate, and its skew counts the enable registers on
the trunk taps. r11b's uses the flow's estimate (clock wires on M5), which
is why the two roots differ by more than the trunk change. Neither run was
routed. The complete rebuild from a clean checkout, run r12, is the routed
run of this distribution.

r10g, the memories streamed as empty cells
------------------------------------------

The M4.S.2 markers of r10 came from the way the GDS was streamed, not from
the routing. ``flow/lib/gds.py`` read the DEF with the LEF abstracts as the
cells' layout (``macro_resolution_mode`` 1) and then read the kit's GDS over
them. KLayout merges a GDS cell into a cell of the same name, so each of the
138 standard cells in use kept its LEF pins and outline beside the kit's
shapes (2,368 extra shapes over all of them), and the memories, which ship
no GDS, were written with their abstract's pins, supply stripes and
obstructions as drawn metal. The sign-off command therefore took the
memories as drawn layout rather than as black boxes, and judged the 24 nm
between each logic-side signal pin and the supply stripe beside it.

The script's check for cells without layout could not fail either. Every
cell held its abstract, and ``raise SystemExit`` with a message ends
``klayout -r`` with status 0 and prints nothing. With the SL GDS left out of
the list, the r10 script wrote a GDS of 595 cells and ended with status 0.

The script now clears every cell but the top cell and the vias before it
reads the kit's GDS, as the stock def2stream script does. Each standard cell
is then the kit's own layout, and the memories are written as empty cells.
Any other cell that is still empty ends the script with status 1 and its
name. On the r10 database the 138 standard cells in use are identical, shape
for shape, to the kit's GDS. The check failed on both bad inputs:

.. code-block:: text

   gds_files without the SL GDS      cells without layout: AND2x2_ASAP7_75t_SL AND3x1_ASAP7_75t_SL ...  (status 1)
   macros without fakeram_256x64     cells without layout: fakeram_256x64  (status 1)

The database, DEF, netlist and SPEF of r10 and its synthesized netlist were
copied to ``build/gds``, and the GDS was streamed there again with the final
stage's layer map, LEFs and GDS list:

.. code-block:: text

   gds: build/gds/6_final.gds, top penpont_mkr, 807 cells, empty memories: fakeram7_256x32 fakeram7_64x28
        fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64

``signoff run signoff/penpont_mkr.toml -D build=build/gds --only drc,lvs -j 3``
was then run with the default draw and with ``--seed 2`` and ``--seed 3``.
The default draw gave these lines, and the other two differ only in their
times and stock counts:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 152 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64,
                 fakeregfile_128x64, fakeregfile_32x46, fakeregfile_64x64
   PASS  drc          3 of 3 items passed, 1099 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, ...
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 17286 markers lie in 15 rules that stock blocks break too, and are not judged
           note: nothing fails under the pending row penpont_mkr:drc:rule/M4.S.2 in signoff 1.6d: remove the row if
                 its fault is mended

On r10's GDS the lvs note read "traced to their pins, and not checked
inside" for the same six masters.

===================================== ============== ============== ============== ==============
item                                  r10, first     r10g, default  r10g, seed 2   r10g, seed 3
                                      streaming      draw
===================================== ============== ============== ============== ==============
memory cells in the GDS               abstract metal empty          empty          empty
windows checked                       52 of 260      52, as r10     52             52
judged markers (drc_violations)       116 (M4.S.2)   0              0              0
stock markers (drc_stock_markers)     17,492         17,286         17,462 (1)     17,851
M4.S.3 markers inside the memories    206            0              0              0
drc                                   open           pass           pass           pass
lvs, of 7 items                       7 pass         7 pass         7 pass         7 pass
===================================== ============== ============== ============== ==============

(1) 16 rules, GATE.S.1 (11 markers) among them.

The default draw checked the same windows as r10, so it compares directly.
Its marker list differs from r10's only in the 116 M4.S.2 and 206 M4.S.3
markers inside the memories, which are gone. The deck still sees the
memories' own pin geometry, because the command draws each black box as its
LEF pins. The window reports (``drc/window*.lyrdb``) hold M4.S.2 edges
inside the memories in every draw, and the command counts none of them:

.. code-block:: text

   default draw  128 edges  u_delay1, u_overlap, u_table, u_bank3 (as in r10's window reports)
   seed 2         54 edges  u_delay1, u_bank3, u_bank2
   seed 3        146 edges  u_delay1, u_overlap, u_bank3

No marker is judged in any draw. The stock markers that remain at the
memories are vias of the block's own grid over them (V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2) and a few M4.S.5 and M5.S.5 markers up to 0.1 um
outside a pin edge, for example M4.S.5 at (48.565, 24.888) beside the east
edge of ``u_fft.u_delay1`` at x = 48.536 um. These rules are broken by the
stock blocks as well.

Each draw checks 52 of the 260 windows. Judged by the extent of the cells in
each window file (the command lists no windows), the three draws together
checked about 111, and M4.S.2 edges of the pin geometry of 5 of the 11
memories appear in their window reports.
The final stage was not run through ``make``, and the complete sign-off was
not run on the new GDS. ``build/penpont_mkr`` still holds r10's first GDS.

r12, ``make signoff`` from a clean checkout
-------------------------------------------

Run r12 is ``make signoff THREADS=12`` in a fresh clone of commit
``4880dc1`` with no build folder: synthesis through GDS and views, then
``scripts/signoff.sh``. It is the first routed run of the star trunk and the
leaf balance, of the RTL change to ``record_busy`` (``acb0b84``), of the scan
swap that leaves out all 120 synchronizer flops, and of the GDS with empty
memory cells. Stage times from ``stage_times.txt``:

.. code-block:: text

   synth 85 s, floorplan 95 s, place 476 s, cts 515 s, route 3320 s,
   eco 275 s, final 115 s, views 199 s (12 threads)
   == sign-off, every group in both modes: pass, 1837 s
   SIGNOFF PASS penpont_mkr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == scan shift through every chain of the routed netlist: pass, 811 s
   == idle-to-full standard-cell power ratio: pass, 612 s
   11 passed, 0 failed

The sign-off ran in the clone, where no lock folder lies beside the project,
so its lock check had nothing to compare. Every own script passed: the
model, the FFT and trace unit benches, the four-state reset simulation, the
scan shift (11,088 bits through eight chains, no mismatch), the clock report
at SS, TT and FF with the routed SPEF (10 of 10 items each), the SLVT share
(1.4%) and the power ratio (4.41%). The DRC run had 17,316 markers in 15
rules that stock blocks break too and judged none.

====================== ======== ======== ======
item                   r10      r12      limit
====================== ======== ======== ======
clk_rf gate A, SS      126.9 ps 85.3 ps  120 ps
clk_rf gate F, SS      153.2 ps 93.7 ps  120 ps
clk_rf gate T, SS      207.9 ps 98.3 ps  120 ps
clk_rf latest leaf, SS 421.5 ps 303.7 ps 350 ps
clk_rf skew, SS        294.6 ps 51.3 ps  80 ps
clk_rf skew, TT        214.6 ps 41.1 ps  80 ps
clk_rf skew, FF        170.0 ps 35.4 ps  80 ps
clk_mem skew, SS       54.1 ps  61.2 ps  80 ps
setup slack, worst     +18.0 ps +18.5 ps 0
hold slack, worst      +5.8 ps  +6.4 ps  0
DRC judged markers     116      0        0
power, workload        62.2 mW  61.9 mW
idle to full power     4.21%    4.41%    15%
scan cells             10,540   10,440
placed cells           67,586   67,491
verdict                OPEN     PASS     PASS
====================== ======== ======== ======

The clock report is ``runs/r12_clock_report.txt``, the worst path of each
mode and corner ``runs/r12_worst_paths.txt``, the scan shift and power ratio
lines ``runs/r12_scan_shift.txt`` and ``runs/r12_power_ratio.txt``.

The sign-off checked r12's GDS in the deck's default draw only, 52 of the
die's 260 windows. Two more draws were run afterwards on the same files
(the GDS and database that the sign-off read, same checksums):

.. code-block:: text

   signoff run signoff/penpont_mkr.toml -D build=build/r12 --only drc --seed 2 -j 4 --out build/signoff/r12_drc_seed2
   signoff run signoff/penpont_mkr.toml -D build=build/r12 --only drc --seed 3 -j 4 --out build/signoff/r12_drc_seed3

Both passed with no judged marker. The seed 2 lines, of which seed 3
differs only in its time and stock count:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1104 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64, ...
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 17425 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL penpont_mkr (not signed off): 1 passed; not run: lock, design, bench, ...

The markers by rule, from ``drc/violations.txt`` of each run, are all in
rules that stock blocks break too:

===================================== ============== ============== ==============
item                                  default draw   seed 2         seed 3
                                      (sign-off)
===================================== ============== ============== ==============
drc                                   pass           pass           pass
windows checked                       52 of 260      52 of 260      52 of 260
judged markers (drc_violations)       0              0              0
stock markers (drc_stock_markers)     17,316         17,425         17,849
LIG.LISD.S.7                          264            80             206
LIG.S.4-5                             2,772          2,842          2,819
LIG.SDT.S.8                           15             12             4
M1.S.2                                2,807          2,863          2,894
M1.S.6                                86             118            95
M4.S.3                                15             17             13
M4.S.4                                9              3              1
M4.S.5                                330            232            328
M5.S.5                                12             16             24
V0.S.1                                83             35             56
V1.S.4                                614            624            574
V2.M3.AUX.2                           2,966          3,129          3,142
V4.M5.AUX.2                           6,556          6,684          6,728
V5.M6.AUX.2                           520            545            695
V6.M7.AUX.2                           267            225            270
===================================== ============== ============== ==============

The window reports (``drc/window*.lyrdb``) hold 128, 54 and 146 M4.S.2
edges at the memories' pin geometry in the three draws, the same numbers
as in r10g, and the command counts none of them. Judged by the extent of
the cell layer in each window file, the three draws together checked 112
different windows, and 148 of the 260 were checked in none of them. LVS
was not run again.

``scripts/power_ratio.sh`` now also prints the memories and the block of each
window (``runs/r12_power_ratio.txt``). On r12 it gave the same ratio lines
as the sign-off's run, with 33.455 mW of memories (an estimate from
typical-only views) and 69.098 mW for the block at full load. With the
platform's ``fakeram_256x64.lib`` replaced by one whose cell has another
name, the four record banks had no Liberty view and the script stopped
instead of reporting their power as missing:

.. code-block:: text

   power: 4 instances have no Liberty view, first u_record.u_bank0.g_ram256x64.u_macro
   power ratio: power analysis failed, see build/power_ratio_bad/idle.power.log
   power ratio: FAIL

r12 release, ``signoff run --release``
--------------------------------------

``signoff run signoff/penpont_mkr.toml -D build=<r12 build> --release``
from the project's checkout, where the lock is compared, on r12's database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutants and coverage count the design's own bench alone:
27 of 30 mutants (bar 26) and 19 of 20 in control logic (bar 14), 99.5% of
lines and 99.2% of branches. At the time of that release ``runs/signoff.csv``
still held the figures of r10, against which the record check compared,
because a release run cannot write it. Its release 1.0 rows were written
afterwards by a full ``signoff run signoff/penpont_mkr.toml --record`` on
r12's database (release 1.1 work), and r13 below compares against them.

r13, release 1.0 rebuilt from its own files
-------------------------------------------

Release 1.1 starts from release 1.0's final database, which is not kept, so
it is rebuilt by make from the frozen files. Run r13 is ``make views
THREADS=12`` in a fresh clone of commit ``39893d2`` (release 1.0's flow,
constraints and RTL unchanged since ``4880dc1``) with an empty build folder,
on a new host of the same kind, then the full sign-off from the project's
checkout, where the lock is compared:

.. code-block:: text

   synth 46 s, floorplan 45 s, place 217 s, cts 254 s, route 1559 s,
   eco 192 s, final 87 s, views 104 s (12 threads)
   signoff run signoff/penpont_mkr.toml -j 6 --out build/signoff/r13
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=256 bench_trigger_latency_cycles=295 synth_cells=62162 die_area_um2=24361
     core_area_um2=22738 cell_area_um2=9541.4 wire_length_um=3.2582e+05 power_mw=61.896 period_ns=0.941
     setup_slack_ns=0.018503 hold_slack_ns=0.006369 timed_endpoints=43740 exceptions=80
     excepted_endpoints=3124 max_delays_ns=15.791
   SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r12's, and the DRC default draw again found 17,316
stock markers and no judged one, so the 12-thread flow repeats exactly on
this host and r13's database is release 1.0's.
