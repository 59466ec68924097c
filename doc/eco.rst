======================================
Penpont-MKR release 1.1 functional ECO
======================================

Release 1.1 adds the edge mode of the RF trigger (Penpont-MKR specification,
section Peak and markers) to the signed-off layout of release 1.0 as a
functional engineering change. Release 1.0 stays buildable from its own
files: ``rtl/``, the testbench, ``tests/cases/``, ``design.json``, both SDC
files and the memory models are those of release 1.0, and ``make signoff``
rebuilds its database and sign-off as before. The change lives in ``eco/``
and in a build folder of its own, ``build/penpont_mkr_edge``.

Logic change
============

The change touches the register unit, the trace unit and the top.

============== ================================================================
unit           change
============== ================================================================
registers      CFG_TRIG_EN bits 9:5 (TRIG_EDGE) are staged in pclk
               (``stage_trig_edge``), read back with bits 4:0 and committed
               with them into clk_rf (``cfg_trig_edge``)
trace          shadow copy ``shadow_trig_edge``, over state ``over_last`` of
               the five points, ``tag_seen`` and ``frame_first`` for the first
               frame of a stream, and the edge term in each flag
top            the new connections
============== ================================================================

The edge term sits in front of the existing flag registers (``res_flags``)
and acts only in the frame-end cycle (``decide``), so a decided flag is held
unchanged while the record unit waits for it. The flag registers keep their
place, so the RF trigger latency and the frame period are unchanged. The
patch adds 22 registers.

Patch set
=========

``eco/trig_edge/`` holds one patch for each kind of source, applied with
``patch -p1`` by ``make edge-src`` to a copy of the release 1.0 files in
``build/penpont_mkr_edge/src``.

================== ============================================================
patch              content
================== ============================================================
``rtl.patch``      the RTL change above
``model.patch``    edge mode in the reference model and its self-check
``bench.patch``    the edge-mode run of the testbench and the case folder of
                   the copy
``cases.patch``    the case generator's edge case and the generated case files
================== ============================================================

The design description of release 1.1, ``eco/trig_edge/design.json``, names
the patched copy's sources and bench, with the edge run added to the bench's
runs.

ECO stage
=========

The ECO is a flow stage on release 1.0's final database
(``build/penpont_mkr/6_final.odb``, rebuilt by make from the frozen files).
The patched RTL is synthesised by the release 1.0 synthesis script into
``build/penpont_mkr_edge/1_synth.v``, and the stage then works on the
database.

1. ``flow/lib/eco_cones.py`` reads the input cone of every new register in
   the patched netlist, down to register outputs and ports. The stage
   creates each register under the name that this netlist gives it, so that
   equivalence pairs them, and copies its cone gate for gate. The cone's
   inputs are taken from release 1.0's registers and ports, each at the copy
   of the signal (behind repair buffers) nearest to the cone. The threshold
   compare of the over state is copied with its cone, because release 1.0
   has no net that carries the compare alone for every point.
2. Each new register is hung on the leaf clock net of a release 1.0 register
   of the same function and clock beside which it starts
   (``stage_trig_en``, ``cfg_trig_en``, ``shadow_trig_en``, ``res_flags``,
   ``decide``).
3. The flags keep release 1.0's logic and get gates in front of their
   registers (``flow/penpont_mkr/change_trig_edge.tcl``): each flag
   register's input passes an OA31 gate that clears the flag when the point
   is in edge mode, was over in the previous frame, the frame is not the
   first of its stream and ``decide`` is high. Bits 9:5 of ``apb_prdata``,
   which read TRIG_EDGE back, are remade instead: the input cones of these
   five existing registers are copied from the patched netlist like those
   of the new registers, and each register's D pin moves to its copy. The
   first ECO run (e01) ORed TRIG_EDGE into the old input in an IDLE cycle
   that selects word 9, which reads the same in every reachable state, but
   equivalence compares next states in every state of the APB state machine,
   unreachable ones too, and failed on these five bits. The old cones stay
   placed and now drive nothing, since no cell may be removed.
4. The new cells start at the mean place of the pins that they connect and
   are legalised by the detailed placer with every existing cell locked and
   one free site on either side of each new cell, which keeps the pin
   density of their area down for the router. The
   fill is taken out and put back by the filler, and each fill cell that
   comes back with its old master in its old place takes its old name, so
   that only the fill around the new cells changes. No existing cell is
   moved, resized or removed.
5. The nets whose pins changed are routed on the change's database, where
   every other net keeps its release 1.0 wiring as ordinary routed wiring
   (``flow/lib/change_route.tcl``). The global router gives every net new
   guides (without release 1.0's layer adjustment of 0.25), and the
   detailed router, with the release 1.0 layer ranges (signals M2 to M7,
   clocks M4 to M7) and iteration bound (64), reads the existing wiring as
   routed and routes the nets without wiring. Since the held wiring is
   ordinary wiring, the router keeps every rule against it, corner spacing
   and end-of-line keep-out included. With every net's guides new, it may
   also rip up and route again a release 1.0 net that the change did not
   touch to clear its markers. On e04 it rerouted 188 such nets, 16 of them
   clock nets, among them the clk_rf branch nets ``clk_rf_a``, ``clk_rf_f``
   and ``clk_rf_t`` and the roots of clk_acq, clk_dig and clk_mem
   (``runs/e04_route_other_nets.txt``). The stage cannot keep a given net
   out of that, and the router's log does not say which marker moved each
   net, so the ECO does not route only the nets that it touches. The next
   ECO method must keep the wiring of the clock nets. The 1200 grade's ECO
   stage showed a likely cause (runs/README.rst, g07): an ECO route reads a
   net's non-default rule, which the tree gives its root nets, as double
   spacing against the M2 followpins, where the full route had left the
   kit's spacing, and routes those clock nets again; e04's marker reports
   were not kept, so this is not shown for release 1.1. The grade's ECO
   stage takes the rules off for its route (doc/grade_1200.rst, section ECO
   stage). Release 1.1 stays as released.
   The stage stops if the router leaves a marker, writes no marker report,
   or leaves a changed net with two pins or more without wiring. The old
   inputs of the remade read data registers keep their driver alone and
   are left unrouted; their release 1.0 guides are cleared, since the router
   stops on a pin that no guide visits. ``scripts/route_diff.py`` then
   compares every signal net's wiring, shape for shape, with release 1.0's
   final database and lists the nets whose wiring changed or is new
   (``7_route_diff.txt``, ``7_route_nets.txt``).

   The runs e01 to e03 routed the changed nets in a scratch copy in which
   every other net was special wiring. The router does not keep corner
   spacing and end-of-line rules against special wiring, and freeing the
   held nets in each marker for a further pass did not converge (e02 and e03
   in ``runs/README.rst``); that method was replaced by the one above.
6. Timing is read on every path, not only the new ones, with extracted
   parasitics at SS and FF, because the changed nets and the loaded clock
   leaves move release 1.0 paths too (``flow/lib/change_check.tcl``). The
   stage stops on a negative setup or hold slack. No cell of release 1.0 may
   be resized or moved, so a repair can only change the ECO's own cells: the
   drive of a copied gate, or a delay cell on a new net in a free site. The
   ECO runs e01 and e04 had no negative slack (e04: +19.50 ps setup, +0.875
   ps hold in this read, +19.50 and +6.13 ps at sign-off), so no repair was
   made and the stage holds no repair step; a later change that needs one must add it to
   ``flow/penpont_mkr/change_trig_edge.tcl``.
7. The release 1.0 final and views stages write the ECO's final database,
   DEF, netlist, SPEF, GDS, LEF and Liberty views into
   ``build/penpont_mkr_edge``.

Release 1.0 holds no spare cells, so a metal-only change is not possible.
The base layers change where cells are added and fill gives way, so the
front-end masks are cut again, and the changed nets are routed on M2 to M7,
so every metal and via mask of the block may change.

Scan
====

The new flip-flops are plain flip-flops and join no scan chain. Adding them
to a chain would rewire the existing chains, change their lengths and
reroute the scan enable tree. In scan capture they are uncontrolled, and
through the new gates in front of ``res_flags`` and ``apb_prdata`` they reach
scan cells, so test patterns for release 1.1 must be generated on its own
netlist with the new registers as unknown sources. Release 1.0 hands over no
test patterns and leaves the capture mode unconstrained, so no handed-over
pattern set is invalidated. The new logic gets no manufacturing test from
scan, and its function is tested by the testbench on the final netlist. Scan
shift must still pass through every chain of the ECO's netlist.

Sign-off
========

``signoff/penpont_mkr_edge.toml`` includes the specification's limits of
release 1.0 unchanged. Its [frozen] table starts from release 1.0's final
database and keeps ports, pins, pin order, outline and placement, with no
exception: the frozen check does not count fill, so the fill that gave way
to the new cells needs none (e01 failed on such an exception, which matched
nothing). Its own goals are no cell moved or removed, and at most 2,511
cells added. That bound is three times the 837 logic cells that the check
counts, because it allows two new fill cells beside each logic cell, and the
check does not count fill. e04 and e05 added 837. Release 1.1's
configuration is kept as released, and any later ECO gets a bound on logic
cells alone. Equivalence compares the ECO's final netlist with the patched
RTL synthesised again. The FFT's fourth and fifth delay lines have been
listed under ``[[retimed]]`` since e01. Release 1.1's database passes the
rtl check without that entry, and it stays with the rest of the
configuration (``runs/README.rst``, rtl pairing of the FFT delay lines). The
runs e04 (working build) and e05 (fresh clone) ended their sign-off with
every group passed (runs/README.rst).

Known limits
============

* The ECO stage has no timing repair step. No release 1.0 cell may be moved
  or resized, and the ECO's runs had no negative slack after routing, so
  the stage reads every path and stops on a negative slack (step 6). A
  repair would have to size or add the ECO's own cells.
* The 22 new registers are not scan cells, so the new logic has no scan
  test, and capture patterns must treat them as unknown sources (section
  Scan).
* The five remade read data bits leave their release 1.0 input cones placed
  and driving nothing, since the ECO removes no cell. They cost area and
  leakage only.
* The router rerouted 188 release 1.0 nets that the change did not touch,
  16 of them clock nets (step 5). Their new wiring is checked by the
  sign-off like every net, and the clock report still passes at every
  corner (clk_rf skew 51.5 ps at SS on e04 against 51.3 ps on r12), but
  their delays differ from release 1.0's, so release 1.1's timing views and
  SPEF replace release 1.0's everywhere. The earlier method, which held
  every other net as special wiring, rerouted more (e01: 867 held nets) and
  did not keep the spacing rules against them.
* Only detailed wiring that changed counts as rerouted, although every net
  gets new global route guides. ``scripts/route_diff.py`` compares signal
  nets only (supply and special wiring are not compared, and the ECO changes
  no power grid) and reports counts without a limit that fails. The stage's
  own wiring check sees only that each changed net has wiring, and opens
  within a net are left to the sign-off's routing check (0 of 69,003 nets
  open in e04 and e05).
* The ECO's routed database repeated byte for byte at 12 threads (e04, e05)
  and in the 8-thread trial on the same change database. Other thread
  counts were not tried.
* The cells_added goal of 2,511 is three times the 837 logic cells that the
  check counts (section Sign-off).
* The FFT's delay lines stand under ``[[retimed]]``, which release 1.1's
  database does not need (section Sign-off).
* The bench has no run in which the frame tag wraps at 2^16 between two
  frames of one stream, which the first-frame rule reads (tag not the last
  tag plus 1). The trace unit bench (``scripts/trace_unit.sh``) is release
  1.0's and does not drive the new ports.
