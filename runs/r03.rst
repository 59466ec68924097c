r03, first clock tree
=====================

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
