r11 and r11b, the star trunk and the leaf balance at the tree stage
===================================================================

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
