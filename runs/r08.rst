r08, detailed route, final database and GDS
===========================================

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
