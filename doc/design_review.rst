=============
Design review
=============

The plan was reviewed against the requirements before design work by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below was shown with a failing case. The plan was then
fixed as the table says. A second set of cases, found by reading the plan,
follows in its own table. Bench runs are those of ``tb/penpont_mkr_tb.sv``
(``+test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the RF channel off at power-up or after rst_rf_n, the root enable
       resets to 0 on the first ungated edge, so the synchronously reset flops
       behind the gates never see an edge and stay unknown. The clk_mem gate
       has the same fault.
     - serious
     - Every gate is held open while its domain's reset, or the reset of a
       crossing with a side in that clock, is asserted and for 16 cycles
       after release (Clock gates, Resets).
     - ``scripts/reset_sim.sh`` (four-state, channel off); bench ``reset_all``
   * - DR-2
     - rst_rf_n alone while events flow leaves acq_evt_ready high while the
       FIFO read side is in reset, and the read pointer returns to 0 against a
       written pointer, so old entries are read again. rst_mem_n between a
       record write and its acknowledge writes the record twice.
     - serious
     - Each crossing is reset as one unit from the AND of both resets,
       synchronized into each clock, and its port stays not ready while either
       side is in reset.
     - bench ``reset_each``, ``reset_all``
   * - DR-3
     - Clearing the channel just after frame k's last sample closes the root
       gate, so frame k's trigger comes only at the next turn-on; at turn-on old
       and new samples mix in one frame and the stopped counter lags the
       timebase.
     - serious
     - The root stays open until every complete frame has its record
       acknowledged; switch-off discards the partial frame; switch-on empties
       the overlap buffer, loads the counter from START_TS and waits for a
       stream start.
     - bench ``channel``
   * - DR-4
     - With the channel off, a configuration commit waits for a frame
       boundary that never comes and twiddle writes never reach a gated
       macro.
     - serious
     - A snapshot with no frame in flight applies at once; RF_ON has its own
       synchronizer; a bridge access opens its region's gate.
     - bench ``tables``
   * - DR-5
     - With rec_tready low for 256 frames, overwriting the slot of the record
       on the stream mixes two frames or changes rec_tdata while valid.
     - moderate
     - A record is launched into a 256-bit output register, so the ring can
       take the newest record.
     - bench ``backpressure``
   * - DR-6
     - An early event placed in the earlier of its frames leaves the FIFO,
       so the later frame's record misses it.
     - serious
     - An event is placed in both its frames in one step once the later frame
       has opened; a late event goes to the later frame alone and is flagged.
     - bench ``events``
   * - DR-7
     - A full-scale tone at bin 2 under a rectangular window reaches
       4 x 32767 x 32767 in stage 2 and wraps the 32-bit delay line.
     - moderate
     - The window halves its product and stage 2 halves its outputs, so every
       value written to a delay line fits (FFT, Scaling and widths).
     - ``model/check_model.py``; bench ``fullscale``
   * - DR-8
     - One snapshot taken at a frame boundary of one unit lands mid-frame in
       a unit 285 cycles later, so a record mixes two configurations.
     - moderate
     - The snapshot carries the tag of the first frame it applies to and each
       unit loads its shadow copy when that frame reaches it.
     - bench ``reconfig``
   * - DR-9
     - Macros turned by 90 degrees have their M4 supply stripes parallel to
       the M5 straps and connect only by chance.
     - serious
     - Macros stand only in R0, MY, MX or R180.
     - ``scripts/check_floorplan.tcl``; power grid check at placement
   * - DR-10
     - N = 512 needs a 256-word two-port memory that the kit lacks and a
       fourth multiplier.
     - moderate
     - RTL and model accept 128 to 512; the layout is built at 256; the cell
       count corrects the plan, not N.
     - ``model/check_model.py`` and ``scripts/fft_unit.sh`` at 128, 256, 512
   * - DR-11
     - A 10% derate on the typical-only macro views is optimistic against
       the kit's flop ratio of 1.45 from TT to SS.
     - minor
     - The SDC derates macro arcs by the kit's flop ratio at each corner and
       every macro output is registered.
     - slow-corner timing at placement
   * - DR-12
     - The trunk to gate T reaches 120 ps with no margin.
     - moderate
     - Each regional gate sits at the west edge of its region, and the trunk
       is built and timed first. Superseded by the star trunk of the clock
       distribution review below, which places the gates inside their
       regions.
     - clock report at the first clock tree run

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The start timestamp is not tied to the first sample taken, because
       RF_ON crosses from pclk at an unknown sample, so every timestamp is off
       by that delay; after rst_rf_n alone the old START_TS is loaded against
       a running stream.
     - serious
     - Intake starts at a stream start (valid after at least two idle
       cycles), which is the sample of time START_TS, after switch-on and
       after rst_rf_n (RF channel).
     - bench ``channel``
   * - SR-2
     - An asynchronously asserted crossing reset reaches synchronous-reset
       flops of a running domain with no setup, so bank write enables can be
       cleared in part.
     - serious
     - ``mkr_reset_sync`` passes the reset through two plain flops after its
       synchronizer, so assertion and release both fall on a clock edge.
     - bench ``reset_all``
   * - SR-3
     - With the channel off and the gates closed, rst_acq_n alone clears the
       FIFO write pointer while the gated read pointer keeps its value, so the
       FIFO appears to hold stale entries.
     - serious
     - The reset hold of a clock includes every crossing reset with a side in
       that clock.
     - bench ``reset_each``; ``scripts/reset_sim.sh``
   * - SR-4
     - A twiddle write just after switch-off, or a window write to the old
       window after a switch request, changes values that a frame in flight
       still reads.
     - serious
     - Twiddle accesses wait until the FFT is idle; a window write waits until
       no frame or snapshot uses that window (Table access).
     - bench ``tables``, ``reconfig``
   * - SR-5
     - rst_mem_n alone with a record request outstanding removes the
       acknowledge that ends the frame in flight, so the root gate never
       closes after switch-off.
     - moderate
     - A crossing reset ends the pending request on the clk_rf side and
       counts it in CNT_REC_LOST.
     - bench ``reset_all``

Clock distribution review
=========================

The clk_rf trunk of run r10 missed every clk_rf target of the clock report
(record r10c in ``runs/README.rst``). It was replaced by a star trunk with the
gates inside their regions and a leaf-by-leaf balance of the trees
(specification, section clk_rf distribution). The changed plan, its flow
scripts and the first tree stage of run r11 were given to a reviewer who had
no part in them. The cases and their dispositions:

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The first delay buffer of a leaf's chain took over the leaf's whole
       cluster of up to 30 registers from the tree's BUFx8, which gives a
       BUFx4 65 to 80 ps of slew at SS against the flow's 55 ps; the slew
       repair ran before the balance only.
     - blocking
     - The chain goes ahead of the input of the leaf's own buffer, which
       still drives the cluster. Registers on a trunk net or on a net that
       also feeds the tree take the chain at their own pins. The slew repair
       runs again after the balance.
     - clock report; electrical check of the sign-off run
   * - CR-2
     - The enable registers' chains stood at their driver beside the root, so
       the chain's last buffer drove 29 to 83 um of wire, and every chain was
       stacked on one spot and legalized only after the timing repair.
     - blocking
     - Each chain is placed beside its loads, and the placement is legalized
       and the parasitics estimated again before each measurement.
     - clock report; placement check
   * - CR-3
     - Branch T, a single 83 um wire with about 20 ps left to the 120 ps
       limit at the estimate, is routed with no non-default rule, against
       the architecture note's trunk on M6 and M7.
     - should fix
     - Kept as a plain wire on the clock layers M4 to M7, because a
       non-default rule could not be tried through detailed routing before
       the sign-off run. The routed gate arrivals are judged by the clock
       report with the routed SPEF, and the departure is stated in the
       specification.
     - clock report with the routed SPEF
   * - CR-4
     - The specification's stage table named the tree stage of run r11 but
       gave figures that neither its log nor its sum agreed with.
     - should fix
     - The figures are taken from the clock report of the named run.
     - specification, section clk_rf distribution
   * - CR-5
     - The port registers were aligned before the balance moved the mean, and
       the scan port names were written with escaped brackets in a braced
       list, so no scan port register was ever found (STA-0366).
     - should fix
     - The port registers are aligned after the balance and the second slew
       repair, and the scan ports are named as the SDC names them.
     - clocks check of the sign-off run (port skew)
   * - CR-6
     - DR-12 and the specification still placed each gate at the west edge
       of its region, and the integration notes gave r10's clock pin load and
       arrivals.
     - should fix
     - DR-12 is marked superseded, and the specification and the
       integration notes follow the final run.
     - this document; ``doc/integration.rst``
   * - CR-7
     - The margin of gate T, which covers the routing of branch T without a
       non-default rule, was not stated.
     - should fix
     - The specification gives gate T's arrival against 120 ps at the
       estimate and after routing.
     - specification, section clk_rf distribution
   * - CR-8
     - The chains are cell delay while region T's far leaves carry the branch
       wire, so at FF the chain-delayed leaves may come out 10 to 15 ps early
       against T, which is hold exposure on paths into T.
     - note
     - Hold is repaired at SS and FF after the tree and at global route, and
       signed off at both corners.
     - slack check of the sign-off run
   * - CR-9
     - The tree builder skips the ungated clk_rf net (CTS-0105), so its 40
       registers depend on the slew repair and the balance for their tree.
     - note
     - Left as it is and listed. The balance brings the ungated leaves into
       the window with the others.
     - clock report, group ungated
   * - CR-10
     - The Floorplan section's core and die sizes were those of run r04.
     - note
     - The section gives the frozen outline.
     - specification, section Floorplan

The review found the gate enable timing sound (the enables change while
their gate's clock is high, with about 600 ps of setup margin) and the
crossings unaffected, since every crossing is bounded with
``-ignore_clock_latency``. It did not check routed parasitics, crosstalk or
electromigration on the branch wires, or power by simulation.

Surviving mutants
=================

Four mutants of the sign-off command's draw survived the bench of run r10
(6, 20, 26 and 103). Each changes a clock gate's enable or the overlap
buffer's write enable, and none changes what the ports show beyond the
latencies that the specification leaves free. They are caught by checks of
the gate enable table (Penpont-MKR specification, section Clock gates) and of
the overlap buffer's write rule (section Overlap buffer).

Internal checks
---------------

These checks look inside the design, which the design's bench must not do,
because the same bench runs on the synthesized and final netlists. They are
therefore built only by the ``[[extra_bench]]`` of ``signoff/penpont_mkr.toml``.
It compiles ``tb/penpont_mkr_tb.sv`` with the define ``PENPONT_MKR_INTERNAL``
together with ``tb/penpont_mkr_internal.sv``, whose probes bind to every
``ICGx2_ASAP7_75t_R`` cell and to the overlap buffer's ``fakeregfile_128x64``
macro. These instances keep their names in the RTL and in the mutant netlist,
so every run of the extra bench applies the checks on the RTL and on each
mutant. The checks run on the RTL only, never on the netlists of the gatesim
check, and at a release the sign-off command counts the design's bench alone.

The rules are judged from what the bench drives and sees at the ports. A gate
is held closed only with margins that cover the synchronizers and the longest
drain, and held open only where the table leaves no doubt.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - check
     - rule
   * - gate closed
     - Root, A and T have no edge once the clk_rf copy of RF_ON is surely 0
       and the drain timer has expired, no sample can have been taken for
       2(2N + 44) = 1112 cycles, no bridge access into clk_rf has been under
       way for 64 cycles and every reset was released at least 80 cycles
       before. F follows the same rule without the channel term, so it is also
       closed while the channel is on and no frame is in flight. The mem gate
       has no edge once rst_rf_n, rst_mem_n and rst_apb_n were released at
       least 48 clk_mem cycles before, no record can be pending and no record
       has been offered at the stream for 64 clk_mem cycles.
   * - gate open
     - Every gate passes every edge of its clock during the reset hold, from
       6 cycles after a reset port falls to 16 cycles after it rises (all five
       resets for clk_rf, rst_rf_n, rst_mem_n and rst_apb_n for clk_mem).
       Root, A and T pass every edge while the clk_rf copy of RF_ON is surely
       1, root and T for 60 cycles after it falls, and the mem gate while a
       record is offered at the stream.
   * - trunk restart
     - A, F and T have no edge at the first trunk edge after the root gate
       stopped, because each of their terms is a term of the root and their
       enable registers run on the trunk.
   * - overlap write
     - Every write comes exactly two cycles after the odd sample of a pair
       taken, at word (j mod N) / 2, with the odd sample in bits 63:32 and the
       even one in bits 31:0. Every pair that is surely taken is written.
   * - probes
     - Exactly one probe sits on each gate and on the overlap buffer. Every
       gate is judged closed and open at least once in each run, and the
       trunk restarts at least once.

Each check was seen to fail on a temporary copy of the RTL with a fault, for
example a gate enable held at 1, the clk_mem hold counter stopped, the reset
hold removed from the mem gate, a write enable held at 1 or a write for every
sample.

Results
-------

The mutants check with the extra bench (output folder ``build/work_mutants``)
caught 30 of 30 mutants over all modules and 20 of 20 in control logic. The
design's bench alone, which is what a release counts, catches 27 of 30 and
19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - caught by
   * - 6
     - the clk_mem hold counter never counts down, so the record clock gate
       stays open
     - gate closed, mem gate at power-up (run ``test=idle,seed=2``)
   * - 20
     - the enable of gate T is held at 1
     - trunk restart, gate T at each bridge access after a stop (run
       ``test=idle,seed=2``)
   * - 26
     - the overlap buffer write enable is held at 1
     - overlap write, writes with no pair of samples (run
       ``test=idle,seed=2``)
   * - 103
     - the clk_mem reset hold is dropped from the record gate enable
     - gate open, mem gate during the reset hold (run ``test=idle,seed=2``)

Listed misses
-------------

The checks found one fault of the frozen RTL. After a stop that discards a
frame whose read had begun, the record unit kept that frame's trace results
with no event fields to join them, and its busy flag then held the root and
T open with the channel off until the next stream or rst_rf_n, against the
specification, section RF channel (switching off). The closed rule of root
and T failed in 10 of the 11 runs, from the first switch-off or stream break
on. The record unit's busy flag no longer counts held results. Results that
wait for their frame's event fields are covered by the alignment unit's busy
flag until it pushes them, and results of a discarded frame wait for none.
That cover rests on reading ``rtl/mkr_align.sv`` (its busy flag is set while
a frame slot is open and for the cycle after each push) and on the bench,
whose 11 runs would miss records if gate T closed on waiting results. No
assertion checks it.
With that change to ``rtl/mkr_record.sv`` the closed rule applies in every
state and passes in all 11 runs (``signoff run ... --only
design,bench,coverage,mutants --out build/work_rtlfix``).

The mem gate's closed rule assumes that a record left in the ring reaches the
stream within 64 clk_mem cycles, which the specification does not state. The drain
timer's term is checked on its own only in one step of ``test=reset_each`` (a
switch-on and off with no stream), since after a stream the units' busy flags
cover the same cycles. The terms for bridge
accesses, unit busy flags and pending records are checked only through the
margins of the closed rule, since their timing is not visible at the ports.

Release 1.1 review
==================

The plan of the release 1.1 edge mode (specification, section Peak and
markers, the interface manual's rows for release 1.1, and the ECO method in
``doc/eco.rst``) was given to one reviewer who had no part in it, with the
requirements and the request. Runs named ``test=edge`` are those of the
patched bench (``eco/trig_edge/bench.patch``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The first plan stored the tag of a stream's first frame when it
       opened. Stream A's first frame t completes, software switches the
       channel off and on within about 25 cycles, and stream B's first frame
       opens and overwrites the stored tag before frame t is decided. Frame
       t is then compared with the previous stream's last frame and gives no
       flag in edge mode, although it is the first frame of its stream.
     - serious
     - The stored tag and the alignment unit's stream-open signal are
       dropped. Frames of one stream reach the trace unit with consecutive
       tags and the last frame opened in a stream is never read, so a frame
       is the first of its stream when it is the first since rst_rf_n or its
       tag is not the previous frame's tag plus 1 (Peak and markers).
     - ``test=edge`` (quick switch-off and on, stream break)
   * - ER-2
     - The ECO method took each point's over state from the threshold
       compare found at its flag register. In release 1.0's netlist point 4
       has no net that carries the compare alone, because synthesis merged
       it with the enable, so the over state of a disabled point 4 cannot be
       taken.
     - moderate
     - The ECO copies the whole input cone of each new register from the
       patched netlist, the compare included (ECO stage, step 1).
     - equivalence of the ECO's sign-off; ``test=edge`` (disabled point
       enabled in edge mode)
   * - ER-3
     - New registers load existing clock leaves, and tapped nets are routed
       again, so release 1.0 paths move. Release 1.0's worst hold slack is
       +6.4 ps at FF, and the method repaired only new paths.
     - moderate
     - Timing is read on every path with extracted parasitics after the
       ECO, and the sign-off times every path in both modes and all
       corners. Each new register hangs on the leaf of the neighbour it is
       placed beside, and clock nets keep release 1.0's layers.
     - ``flow/lib/change_check.tcl``; timing groups of the ECO's sign-off
   * - ER-4
     - The new flip-flops are not scan cells but feed the inputs of
       ``res_flags``, which are. In capture they are uncontrolled, so
       patterns written for release 1.0 would not hold for release 1.1.
     - moderate
     - No logic change. Release 1.0 hands over no patterns and leaves the
       capture mode unconstrained, so patterns for release 1.1 are generated
       on its own netlist with the new registers as unknown sources. The new
       logic has no scan test, and this is listed in the README.
     - scan shift of the ECO's netlist (``scripts/scan_shift.sh``)
   * - ER-5
     - A clearing gate at the flag register's input that is not qualified by
       the frame end would clear the held flag in the next cycle, when the
       over state already shows the frame as over. The record unit takes the
       flags up to about 80 cycles later, so the record would disagree with
       ``rf_trig``.
     - minor
     - The clearing term includes ``decide`` (ECO stage, step 3; Peak and
       markers).
     - ``test=edge`` (record flags against the pulse); equivalence
   * - ER-6
     - The method said that only the front-end and lower metal masks change,
       but the changed nets, clock leaves among them, are routed on M2 to M7.
     - minor
     - The method says that every metal and via mask may change.
     - ``doc/eco.rst``

Release 1.1 routing review
--------------------------

The routing step of the ECO stage was replaced after run e03 (``doc/eco.rst``,
ECO stage, step 5). The new step, its scripts and the records of runs e04
and e05 were given to one reviewer who had no part in them, with the
requirements and the request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-7
     - The detailed router rerouted 188 release 1.0 nets that the change did
       not touch, 16 clock nets among them (``clk_rf_a``, ``clk_rf_f``,
       ``clk_rf_t`` and the roots of clk_acq, clk_dig and clk_mem), so the
       ECO does not route only the nets that it touches.
     - moderate
     - None in the stage: a net held as ordinary wiring cannot be kept out
       of the router's repair, and holding it as special wiring loses the
       spacing rules (e01 to e03). The nets are listed and counted each run
       and the open item is in the README.
     - ``runs/e04_route_other_nets.txt``; clock report at SS, TT and FF;
       timing groups of the ECO's sign-off
   * - ER-8
     - The stage read the router's marker report without removing an older
       one first, so a report left by an earlier clean run could stand for
       a run that wrote none.
     - minor
     - The report is deleted before routing and required after it.
     - the stage's checks, seen to fail with a stubbed router (run e04's
       record)
   * - ER-9
     - The guides of every net with one pin were cleared, although only the
       five old read data inputs needed it, and the record explained five of
       the seven nets counted.
     - minor
     - Only changed nets are cleared; the record names the other two
       (``apb_paddr[1:0]``, unread inputs without guides).
     - ``7_route.log`` of the route stage
   * - ER-10
     - The wiring diff ran inside the route recipe after the database was
       written, so a failing diff left ``5_eco.odb`` for the next make to
       take as built, and a change of ``scripts/route_diff.py`` did not run
       it again.
     - minor
     - The diff has its own target with the script and both databases as
       prerequisites, and the Makefile deletes the target of a failing
       recipe.
     - ``make edge``
   * - ER-11
     - The count of nets with new wiring (1,357) included the five old read
       data inputs, which lost their wiring, and the method described the
       router's iterations beyond what its log shows.
     - minor
     - The records say 1,357 nets whose wiring changed, five of them now
       without wiring, and the method says only what the log and the wiring
       diff show.
     - ``runs/README.rst``, e04
   * - ER-12
     - The ECO stage has no timing repair step, and the flow's own hold read
       on e04 was +0.875 ps.
     - minor
     - None: e04 had no negative slack in the flow's read or at sign-off
       (+6.1 ps hold), and no release 1.0 cell may change. Listed in the
       README.
     - ``flow/lib/change_check.tcl``; timing groups of the ECO's sign-off

1200 speed grade review
=======================

The plan of the 1200 speed grade (Penpont-MKR architecture note, section
Speed grade 1200) and a draft of its limits were given to one reviewer who
had no part in them, with the requirements. The plan and the limits were
then fixed as the table says. Run g05 is the grade's full build and sign-off.
Run g08 rebuilt it in a fresh clone, byte for byte the same up to the routed
database, with the ECO stage's slew repair, and its sign-off passed; every
check cited at g05 below passed in g08 too.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The draft limits scaled the I/Q input and RF trigger output delays
       with the period, to 377 ps and 461 ps. An I/Q input path that needs
       400 ps inside the block then passes with +31 ps, although against the
       required 425 ps it has 833.3 - 425 - 25 = 383 ps and fails by 17 ps.
     - serious
     - The grade's limits keep 425 ps and 520 ps, which leaves 383 ps and
       288 ps inside the block, so both port registers stand beside their
       pins.
     - port timing of the sign-off of ``signoff/penpont_mkr_1200.toml`` in
       func at SS (run g05)
   * - SG-2
     - A spare NAND2 with tied inputs and an open output serves no function,
       against the requirement that every cell serves the function.
     - serious
     - The grade holds no spare cells, so a later change to it is a
       functional ECO. The non-default rule on the clk_rf trunk stays.
     - structure and equivalence checks of the grade's sign-off (run g05)
   * - SG-3
     - The draft kept release 1.0's outline. The edge mode and synthesis at
       833 ps can add cell area, and each 1% of it adds about 0.36 points
       of starting utilization, so the grade would start above 54%.
     - moderate
     - The outline is a 3:2 rectangle at 54% over the grade's own synthesis
       and the macros, at most 26,000 um2 (about 10% more cell area than
       release 1.0), with release 1.0's pin sides and pin order.
     - goal ``die_area_um2``; floorplan check of
       ``scripts/check_floorplan.tcl`` at the grade's placement (run g05)
   * - SG-4
     - A 200 x 121.8 um die meets the area bound but is not 3:2.
     - minor
     - A goal holds die_width_um / die_height_um between 1.49 and 1.51.
     - goal ``die_aspect`` (run g05)
   * - SG-5
     - The plan quoted 218 ps with a 10% derate for a macro output, while the
       SDC derates macro arcs by the kit's flop corner ratio, which gives
       316 ps at SS. The IR estimate of 2.7% holds only if the worst point
       follows the whole block's power, and is 2.95% if it follows the
       standard cells alone.
     - minor
     - The plan quotes 316 ps and the IR range of 2.7% to 2.95%.
     - macro arcs at SS in the grade's sign-off timing; IR drop of its
       sign-off (run g05)

The grade's plan (``doc/grade_1200.rst``) with the reports of runs g00 to g03
and the tree-stage database of g04 was then given to a reviewer who had no
part in it, with the requirements. The findings follow. The reviewer also
recomputed the port budgets (383.3 and 288.3 ps), the idle scan port budget,
the reset and crossing bounds, g00's slack, the outline (54.47% at the
start), the macro output path (347.7 ps at SS), the gate enable margins, the
useful-skew room and the hold repair count, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The trunk rule of g04 doubled the width on M4 to M7, to 0.048 um on M4
       and M5 and 0.064 um on M6 and M7. Neither is in the layers' width
       tables, and the kit's DRC deck marks such a wire shorter than about
       0.48 um (M4.W.3 to M7.W.3 on test shapes). A wire that wide also needs
       0.072 um of spacing, more than the doubled 0.048 um.
     - serious
     - The rule keeps each layer's own width and doubles the spacing only
       (commit ``a086c63``). g04's detailed route had already stalled on it
       (runs/README.rst, g04).
     - ``scripts/ndr_report.py`` fails on a rule that changes a layer's
       width (it fails on g04's tree-stage database); routing and drc checks
       of the grade's sign-off (run g05)
   * - GR-2
     - The rule is assigned before the leaf balance, which splits the branch
       nets to the gate enable registers with delay buffers, and the 21 new
       nets inherit it. No listed check said which nets carry the rule.
     - moderate
     - The chains between a branch and its enable register belong to the
       trunk and keep the rule. ``scripts/ndr_report.py`` fails unless the
       rule covers the port net, the root gate's output and the three branch
       nets exactly once each, and otherwise only those delay chains, each
       routed.
     - ``scripts/ndr_report.py`` on g05's final database
   * - GR-3
     - The bench and the goal allow any constant latency up to 300 cycles,
       while the interface manual and the integration notes give 295 cycles,
       the constant that the scope subtracts. A patch adding two stages would
       pass every check with a wrong constant in the documents.
     - minor
     - ``signoff/penpont_mkr_1200.toml`` adds a goal of exactly 295 cycles
       on ``bench_trigger_latency_cycles``, a tightening of the
       specification's limit of 300.
     - goals of the grade's release run
   * - GR-4
     - The plan left the first IR figure to sign-off, while the architecture
       note checks it at the trial placement. Recomputed with the LVT cells'
       higher switching energy, the upper bound is 2.97% against the 3%
       limit, and a grid change after sign-off repeats the flow from the
       floorplan.
     - minor
     - ``scripts/ir_estimate.tcl`` estimates the drop before routing,
       calibrated on release 1.0's sign-off figure.
     - ``scripts/ir_estimate.tcl`` on g04's tree-stage database; ir check
       of the grade's sign-off (run g05)


Wide derivative review
======================

The plan of the wide derivative (Penpont-MKR architecture note, section Wide
derivative) and a draft of its limits were given to one reviewer who had no
part in them, with the requirements and release 1.0's floorplan, clock
report and integration notes. The reviewer found the pin windows, macro
stacks, port budgets and skew within their limits. The plan and the limits
were then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WD-1
     - Release 1.0's floorplan rounds the core height to groups of eight rows
       (2.16 um) and sets the east and west margins to 2.16 um over the core's
       aspect. For 2:1 and 22,933 um2 of core, the height of 107.08 um rounds
       to 108.00 um, a core of 216.00 x 108.00 um (53.1%) and a die of
       224.64 x 112.32 um, 25,232 um2, over the draft bound of 25,000 um2.
       With 2.16 um margins on every side the die aspect is 1.962.
     - serious
     - Margins of 2.16 um north and south and 4.32 um east and west, the
       row count nearest 54% (flow setting ``core_rows_nearest``), and a
       bound of 25,500 um2. Releases 1.0 to 1.2 keep their rule and outline.
     - goals ``die_area_um2`` and ``die_aspect``; floorplan check at the
       derivative's placement (trial w05: 397 rows, 53.9%, 223.02 x
       111.51 um, 24,869 um2, 2.000)
   * - WD-2
     - Release 1.0's three branch stages at SS fit 19.2 ps plus 0.25 ps per
       um of wire. Over 94 um one stage takes about 43 ps and two about
       62 ps, so a repeater added when the estimate passes 105 ps brings gate
       T to about 124 ps, over the 120 ps limit.
     - serious
     - No repeater on a branch. If the estimate passes 105 ps, gate T and its
       enable register move west, or the branch gets a stronger driver.
     - clock report at the trial tree stage and at sign-off (trials w01 to
       w05: a BUFx24 on the branch made gate T later, 109.9 against
       106.4 ps, and the move west brought it to 102.1 ps)
   * - WD-3
     - The floorplan check passed the core and die aspect only within 0.005
       of 1.5, so a right 2:1 outline failed it.
     - minor
     - The check reads the aspect from the design's own setup, and the
       margins keep core and die at the same aspect.
     - floorplan check on the derivative's placement (w05, 26 passed) and on
       release 1.0's placement with the derivative's setup, where both aspect
       items fail (``runs/w01-w06.rst``)

The derivative's plan (``doc/wide.rst``) with the reports of its trial tree
stages w01 to w05 (``runs/w01-w06.rst``) was then given to a reviewer who had
no part in it, with the requirements and the derivative's limits. The
findings follow. The reviewer also recomputed the outline (397 rows, 53.90%,
24,869 um2, 2.000), the pin windows and macro stacks (23.59 and 15.19 um),
the twiddle and M6 strap positions, the port budgets (487.7, 392.7, 587.5,
912.0 and 1140.0 ps) and w05's clock figures against the limits, and found
them right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WR-1
     - Only the twiddle tables were put under M7 supply pairs. In w05 delay
       line 32 (worst node 3.5 um from the nearest pair) took 2.71% on VDD
       and delay line 64 (between the pairs at 66.35 and 87.95 um) 2.39% on
       VSS, where twiddle table 0 had dropped 4.4% in w02.
     - moderate
     - Every FFT macro's centre goes to the M7 pair nearest its share of the
       span, at most half a pitch away.
     - ``scripts/ir_estimate.tcl`` at the tree stage; ir check of the
       derivative's sign-off
   * - WR-2
     - The estimate was shown against release 1.0's VSS figure only, while
       VDD was the worse rail in w05.
     - minor
     - On release 1.0's tree-stage database the estimate gives 2.61% on VSS
       and 2.37% on VDD, both rails as r12 signed off. The plan quotes both.
     - ir check of the derivative's sign-off, both rails
   * - WR-3
     - The clk_mem balance delayed no leaf in w05, so the trials did not show
       it bringing a failing tree under 80 ps.
     - moderate
     - None needed in the plan. Run on w04's tree (88.2 ps), the balance put
       3 buffers on 2 leaves and left 43.6 ps. The plan states the rule on
       leaves and their mean arrival.
     - clock report at sign-off at SS, TT and FF
   * - WR-4
     - The FFT output register to the trace unit's squarer had 4.7 ps at the
       tree stage of w05, under the flow's 5 ps margin, on a path that the
       longer core stretches.
     - moderate
     - No change of the RTL, since a pipeline stage would move the trigger
       latency from 295 cycles. The global route stage repairs with the
       same margin on routed estimates, and the ECO stage swaps flavours.
     - setup of the derivative's sign-off at SS; ``scripts/cross_paths.tcl``
       on the final database
   * - WR-5
     - The floorplan check compares the pin order with release 1.0's final
       database, which CI does not build, and holds none of the
       derivative's own choices.
     - moderate
     - The check reads the committed pin table when that database is
       absent, as in CI. It gains an item that every macro narrower than the
       M7 pitch stands under an M7 VDD and VSS strap.
     - floorplan check in CI; the new item on w02's placement, where it
       fails on twiddle table 0
   * - WR-6
     - The BUFx8 split buffer and the clk_mem balance would change release
       1.0's tree if they went into the shared procedures.
     - moderate
     - They stand in the derivative's own clock repair file, after release
       1.0's procedures are read, and release 1.0's files do not change.
     - the clean-checkout rebuild, whose release 1.0, 1.1 and 1.2 databases
       equal r14's, e05's and g08's
   * - WR-7
     - The derivative's limits hold no insertion, gate, skew, idle ratio or
       SLVT figure, so the sign-off command alone could pass without them.
     - moderate
     - As for releases 1.0 to 1.2, the project's own scripts judge these
       targets (``scripts/clock_report.tcl``, ``scripts/power_ratio.sh``,
       ``scripts/cell_share.tcl``), each a step of ``scripts/signoff.sh``
       that fails over its limit. The limits are locked.
     - ``make signoff``
   * - WR-8
     - The plan estimated gate T at about 92 ps with the rule, while w05
       measured 102.1 ps at the tree stage, where the rule is not seen.
     - minor
     - The plan gives the measured 102.1 ps and a routed estimate near
       94 ps.
     - clock report of the derivative's final database at SS
   * - WR-9
     - The plan said eight-row groups would move a 2:1 core by about 4% of
       its area; they give 400 rows, 53.1% and a die of 25,232 um2, within
       every limit.
     - minor
     - The plan gives the specification's rule (the row count nearest 54%)
       as the reason, and the eight-row outline for comparison.
     - floorplan check, goals ``die_area_um2`` and ``die_aspect``
   * - WR-10
     - The east side's 0.22 um is a mean pitch, not the closest one.
     - minor
     - The plan gives the most common and the closest pitch of each side
       from the derivative's LEF (closest 0.144 um, three tracks, on the
       north and south sides, against 0.048 um in release 1.0).
     - ``scripts/pin_table.py`` on the derivative's LEF; routing and DRC of
       its sign-off
