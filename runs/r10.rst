r10, macro grid, clock repair in the tree stage and flavour ECO
===============================================================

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
