=====================================
Penpont-MKR release 1.1 functional ECO
=====================================

Release 1.1 adds the edge mode of the RF trigger (Penpont-MKR specification,
section Peak and markers) to the signed-off layout of release 1.0 as a
functional engineering change. Release 1.0 stays buildable from its own
files: ``rtl/``, the testbench, ``tests/cases/``, ``design.json``, both SDC
files and the memory models are those of release 1.0, and ``make signoff``
rebuilds its database and sign-off as before. The change lives in ``eco/``
and in a build folder of its own, ``build/penpont_mkr_edge``.

Logic change
============

The change touches three units and the top.

============== ================================================================
unit           change
============== ================================================================
registers      CFG_TRIG_EN bits 9:5 (TRIG_EDGE) are staged in pclk
               (``stage_trig_edge``), read back with bits 4:0 and committed
               with them into clk_rf (``cfg_trig_edge``)
alignment      ``stream_open`` marks a frame open while no stream runs
trace          shadow copy ``shadow_trig_edge``, over state ``over_last`` of
               the five points, tag of the first frame of the stream
               (``first_tag``) with its pending mark (``first_pending``), and
               the edge term in each flag
top            the new connections
============== ================================================================

The new flag logic sits between the existing threshold compare and the
existing flag registers (``res_flags``), whose enable is the frame end
(``decide``). The flag registers keep their place and timing, so the RF
trigger latency and the frame period are unchanged.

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
``design.patch``   the design description of the copy, with the edge run
================== ============================================================

ECO stage
=========

The ECO is the flow stage ``flow/lib/eco_edge.tcl`` on release 1.0's final
database (``build/penpont_mkr/6_final.odb``, rebuilt by make from the frozen
files). The patched RTL is synthesised by the release 1.0 synthesis script,
and the new registers take the names that this netlist gives them, so that
equivalence pairs them. The stage then works on the database alone.

1. The new flip-flops are created and hung on the existing leaf clock net of
   a flip-flop of the same function beside them (``stage_trig_en``,
   ``cfg_trig_en``, ``shadow_trig_en``, ``res_flags``).
2. The next-state logic of each new staging, snapshot and shadow register is
   a copy of the private input cone of its release 1.0 neighbour, with the
   neighbour's own output and data replaced by the new ones. The cones of
   the over state, the first-frame tag, the readback of bits 9:5 and the
   edge term are written as gate-level Tcl from existing nets found by
   query (the threshold compare at each flag register, the frame end, the
   tags and the APB decode inputs).
3. The flag registers' inputs are taken through one new gate each, which
   clears the flag when the edge term applies. No existing cell is moved,
   resized or removed.
4. The new cells are placed by the detailed placer in free sites near their
   loads, with every existing cell held in place. Only filler cells give way,
   and they are put back in the sites left free.
5. The nets whose pins changed are routed again, and only those. The other
   nets are made special wiring in a scratch copy of the database, so that
   the router routes the changed nets around them, and the new wiring is
   copied back.
6. Timing is read with extracted parasitics at SS and FF. Hold and setup
   misses on the new paths are repaired by threshold flavour and by delay
   cells on the new nets, which are then routed again as in step 5.
7. The stage writes its final database, DEF, netlist, SPEF and GDS, and the
   views stage writes the LEF and the two Liberty views, into
   ``build/penpont_mkr_edge``.

Release 1.0 holds no spare cells, so a metal-only change is not possible.
The base layers change in the cells added and in the fill that gives way
to them, so the front-end masks and the lower metal masks of the block are
cut again for release 1.1.

Scan
====

The new flip-flops are plain flip-flops and join no scan chain. Adding them
to a chain would rewire the existing chains, change their lengths and the
test patterns built for release 1.0, and reroute the scan enable tree. The
new registers are therefore not reached by a scan test. Their logic is
tested by the testbench on the final netlist, and scan shift must still pass
through every chain of the ECO's netlist.

Sign-off
========

``signoff/penpont_mkr_edge.toml`` includes the specification's limits of
release 1.0 unchanged. Its [frozen] table starts from release 1.0's final
database and keeps ports, pins, pin order, outline and placement. Its own
goals are no cell moved or removed, and a bound on the cells added that the
ECO's run record derives. Equivalence compares the ECO's final netlist with
the patched RTL synthesised again.
