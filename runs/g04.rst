g04, the grade's first full run (stopped in detailed routing)
=============================================================

g04 took g02's LVT mapping through the tree and routing in the working build
(commit ``be38a82``, 8 threads to the tree, 10 for routing), with a
non-default rule on the clk_rf port, trunk and branch nets of double spacing
on M2 to M7 and double width on M4 to M7. At the tree stage the setup repair
started from -10.0 ps and ended at +6.6 ps with 54 cells swapped to SLVT, and
hold repair added 2,955 buffers (release 1.0's tree stage: 2,893). At global
route the setup repair took -41.5 ps to +5.0 ps, and hold repair added 182
buffers. Gate arrivals at the tree stage (placement estimate, both corners)
were 33.1, 88.3, 95.2 and 99.8 ps at the root and gates A, F and T, about
6 ps under release 1.0's at the same stage, which the estimate's ignorance of
the rule does not explain; the routed figures decide.

The detailed router came down from 16,121 markers to 19 in seven passes and
then stayed between 19 and 32 for twelve more, about 2.5 minutes a pass. All
but one were Rect Only markers on M4 and M5:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28.
   Viol/Layer          M4     M5
   Metal Spacing        0      1
   Rect Only            9     18

The markers lay on the trunk's wires. M4's width table (``LEF58_WIDTHTABLE
0.024 0.12 0.216 ...`` in the kit's technology LEF) has no 0.048 um width, so
the rule's double width is not a legal wire there, and where the router
joined such wires it made shapes that the layer's RECTONLY rule refuses.
Release 1.0's route of the same floorplan had reached 0 markers by its 19th
pass. The run was stopped in pass 19, and the rule was cut to double spacing
alone (commit ``a086c63``), which is the non-default rule that the tree
builder gives its own root nets on ASAP7.

=========================== ============ ============
figure                      g04 rule     next run
=========================== ============ ============
spacing, M2 to M7           double       double
width, M4 to M7             double       default
router markers after pass 7 19 to 32     to be seen
=========================== ============ ============
