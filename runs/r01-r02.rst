r01-r02, first synthesis and trial placement
============================================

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
