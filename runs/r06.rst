r06, clock tree with the trunk built first
==========================================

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
