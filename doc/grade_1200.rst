================
1200 speed grade
================

The 1200 speed grade is Penpont-MKR with the function of release 1.1 (the RF
trigger edge mode) and clk_rf at 1.2 GHz (833.3 ps), for the instrument's
wider-span model. Its sources are those of release 1.1, which is release 1.0's
RTL with the edge mode's patches applied. It is laid out afresh from synthesis
to GDS, so it is a new layout and not an ECO of release 1.1.

``make DESIGN=penpont_mkr_1200`` builds the grade into
``build/penpont_mkr_1200`` from the block folder ``flow/penpont_mkr_1200``,
whose design description lists the patched sources and whose floorplan, clock
and clock repair scripts are release 1.0's. The grade is signed off with
``signoff/penpont_mkr_1200.toml``, which includes the specification's limits
for the grade (``signoff/penpont_mkr_1200.limits.toml``). Releases 1.0
(``build/penpont_mkr``) and 1.1 (``build/penpont_mkr_edge``) are built as
before and do not change. The plan behind this section is the Penpont-MKR
architecture note, section Speed grade 1200.

Against the 1.0625 GHz grade
============================

=========================================== ================== ==================
item                                        1.0625 GHz grade   1200 grade
=========================================== ================== ==================
clk_rf period                               941 ps             833.3 ps
clk_rf setup uncertainty                    28.3 ps            25.0 ps
bound on reset ports and clk_rf crossings   941 ps             833.3 ps
idle scan ports of clk_rf chains in func    470.5 ps           416.65 ps
I/Q input delay, RF trigger output delay    425 ps, 520 ps     unchanged
I/Q pins to first register                  488 ps             383 ps
last register to RF trigger pins            393 ps             288 ps
other clocks, port budgets, shift, hold     as released        unchanged
threshold flavours in synthesis             LVT, RVT, SLVT     LVT alone
setup margin of the flow's repairs          0 ps               5 ps
clk_rf port, trunk and branch nets          plain wires        double spacing
outline                                     191.16 x 127.44 um 3:2 at 54% over
                                                               own synthesis
pins, macros, power grid, clock structure   as released        unchanged
insertion, gate arrival, skew limits        350, 120, 80 ps    unchanged
idle ratio, IR drop, SLVT share, top layer  15%, 3%, 35%, M7   unchanged
RF trigger latency, frame period            300, 256 cycles    unchanged
spare cells                                 none               none
=========================================== ================== ==================

The released figures are those of the integration notes and the specification,
section Floorplan. The grade's outline is held to at most 26,000 um2 and an
aspect of 1.49 to 1.51, and its shift SDC is release 1.0's unchanged.

The external delays are given in picoseconds and do not follow the period.
From the mean clock arrival at the port registers, the I/Q pins leave
833.3 - 425 - 25.0 = 383 ps to the first register, and the last register
leaves 833.3 - 520 - 25.0 = 288 ps to the trigger pins. Both registers must
stand beside their pins.

The floorplan script sizes the core at 54% over the synthesized cell and macro
area and rounds it to whole groups of rows. The grade's synthesis gives
8,151.1 um2 of cells and 4,233.7 um2 of macros, which need 22,935 um2 of core.
The 3:2 core on the row grid is 184.68 x 123.12 um (22,738 um2, 54.5% at the
start), and with release 1.0's margins the die is 191.16 x 127.44 um
(24,361 um2, aspect 1.500). This is release 1.0's outline.

Timing plan
===========

Release 1.1 signs off with +19.5 ps of setup slack (run e05). The grade's
period is 107.7 ps shorter and its uncertainty 3.3 ps smaller, so every clk_rf
path loses 104.4 ps. Run g00 times e05's final netlist and SPEF at SS with the
grade's func SDC and finds 736 failing endpoints with a WNS of -84.9 ps, which
is release 1.1's slack less that loss. Run g01 is the grade's first synthesis,
placed with release 1.0's floorplan and placement script, with ideal clocks
and placement parasitics. It has 290 failing endpoints and a WNS of -130.2 ps.
Its netlist is release 1.1's synthesis byte for byte, with 49,147 RVT, 10,897
LVT (the flip-flops among them) and 2,076 SLVT cells.
``scripts/endpoint_classes.tcl`` sorts the failing endpoints by class
(``runs/g00_e05_at_833_classes.txt``, ``runs/g01_place_classes.txt``). Each
entry below gives the failing endpoints and the worst slack in ps.

=============================== =========== =========== =============================
class                           g00         g01         fix
=============================== =========== =========== =============================
trace magnitude and dB          92, -84.9   71, -109.5  LVT mapping, SLVT by repair
FFT delay-line read and rewrite 155, -73.2  89, -98.4   LVT mapping
alignment                       55, -72.6   20, -43.3   LVT mapping
trace phase                     55, -68.8   38, -130.2  LVT mapping, first for repair
FFT butterflies                 77, -65.2   44, -90.7   LVT mapping
window                          130, -64.1  2, -31.6    LVT mapping
FFT twiddle multipliers         93, -61.2   1, -7.3     LVT mapping
other (sample counter)          26, -55.5   25, -21.4   LVT mapping
record                          52, -40.1   none        LVT mapping
trace peak and markers          1, -5.3     none        LVT mapping
memory outputs and inputs       none        none        none (section Memory outputs)
clock gate enables              none        none        none (section Gate enables)
ports, registers and bridge     none        none        none
=============================== =========== =========== =============================

Run g02 synthesizes the same RTL with logic mapped to LVT alone (RVT and SLVT
are excluded in synthesis only, flow setting ``synth_dont_use_cells``) and
places it the same way. No endpoint fails, the worst clk_rf path has +12.6 ps
(``u_trace.u_cordic.x[25]``), no SLVT cell is placed, and the cell area is
8,151.1 um2 against 8,153.2 um2 (``runs/g02_place_clk_rf_worst.txt``). Run
g03 maps logic to LVT and SLVT. ABC then takes 2,233 SLVT and 59,520 LVT
cells, and placement gives -13.9 ps in the squarer of the trace level unit
(``u_trace.u_level.g_square``, ``runs/g03_place_clk_rf_worst.txt``), which
also holds the worst trace magnitude path of g00 and g01.

The grade therefore maps logic to LVT alone and leaves SLVT to the repairs of
the cones that need it, after the clock tree, after global route and in the
ECO stage's flavour swap, each with 5 ps of setup margin. The ECO stage may
still take RVT for hold. g02's margin is measured with ideal clocks, while
the tree adds skew (51.3 ps at SS in release 1.0, run r12) and routing adds
wire, so the repairs are expected to work on the same cones. Run g04 takes
the whole flow with the LVT mapping, the trunk rule and release 1.0's macro
placement, pins, power grid and clock structure. Its tree stage and global
route met the period with the flow's 5 ps margin, and its detailed route was
stopped on the trunk rule's width (section Trunk rule). Run g05 repeats the
flow with double spacing alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - lever not taken
     - reason
   * - synthesis at the grade's period
     - ABC already maps for minimum delay. Its scripts at 941 and 833 ps
       differ only in the ``-D`` target, and the two netlists have the same
       md5 (g01). The setting is 833 ps and changes nothing.
   * - useful skew on the star tree
     - Kept in reserve. Release 1.0's routed skew of 51.3 ps leaves about
       29 ps under the 80 ps limit.
   * - macro and cone placement along the data flow
     - Kept as release 1.0's, because no endpoint of g02 fails, and so none
       fails from distance. This is judged at placement with ideal clocks
       and was judged again at the tree stage and global route of g04, where the
       repairs met the period with 5 ps of margin.
   * - RTL change
     - The RTL stays release 1.1's. A change is made only where a report
       shows that no implementation fix meets the period, as a patch after
       the edge patch, and the latency must stay constant and within 300
       cycles.

Memory outputs
--------------

Every macro output is registered before any logic. The kit's views give 218 ps
from clock to output. A flop of the kit is 1.45 times slower at SS than at TT,
which makes that 316 ps at SS, and with the SDC's 10% margin on top the macro
is timed at 348 ps. With the wire and the register's setup, a register after a
macro output needs about 380 ps of the period. The period less uncertainty,
833.3 - 25.0 = 808 ps, leaves about 430 ps, which covers any skew between the
macro's clock pin and the register within the 80 ps limit. No memory output
fails in g00 or g01. These figures rest on the typical-only macro views and
are estimates.

Gate enables
------------

A gate enable register sits at a leaf, and its gate's clock pin is reached
earlier by the difference of their insertion delays. At 833 ps, with 25.0 ps
of uncertainty and 5% OCV on the launching leaf, the enable path keeps
833.3 - D - 25.0 - 0.05 L, where D is that difference and L the leaf's
arrival. For D of 270 to 320 ps this is about 520 to 470 ps, and at the
limits (a leaf at 350 ps and a gate at the pin) 441 ps. That time is left for
the register's clock-to-output, its short wire to the gate beside it and the
gate's setup. No clock gate enable fails in g00, which times release 1.1's
routed tree.

Trunk rule
----------

The clock tree stage creates a non-default rule for the clk_rf port net, the
root gate's output and the three branch nets (``rf_branch_A``,
``rf_branch_F``, ``rf_branch_T``). It doubles the spacing on M2 to M7 (flow
setting ``rf_trunk_ndr``), which is the rule that the tree builder gives its
own root nets on ASAP7. Release 1.0 routes the trunk nets as plain wires
(design review, CR-3).

The rule does not double the width. M4's width table in the kit's technology
LEF allows 0.024, 0.12, 0.216 um and wider steps, and no 0.048 um wire. With
double width on M4 to M7, run g04's detailed router stopped improving at 19 to
32 Rect Only markers on the trunk's M4 and M5 wires, and the run was stopped
(runs/README.rst, g04). The next legal M4 width, 0.12 um, would take five
tracks a wire.

``scripts/ndr_report.py`` reads the routed length of every net under a
non-default rule by layer and the extra tracks that its width and spacing
take. The cost in tracks and the branch delays against release 1.0's come
from the routed database of run g05.

IR drop
-------

Release 1.0's worst rail is VSS at 2.61% (run r12), at TT with 3 mW taken
for each macro. The standard cells' power scales with the clock by
941 / 833.3 = 1.13, while the 33 mW taken for the macros stays. If the worst
point follows the whole block's power, the drop rises to about 2.7%, and if it
follows the standard cells alone, to 2.95%, against the 3% limit. The flow
has no IR analysis before sign-off, so the first figure is that of the ir
check of g05's sign-off. The grid is strengthened if that figure exceeds the
limit.

SLVT share
----------

SLVT cells are at most 35% of cells, about 24,000 at release 1.1's count of
68,328. LVT comes first. Synthesis maps no logic to SLVT, and the repairs
take it only where a path fails. Release 1.1 has 1.5% SLVT (run e04), g01's
synthesis 3.3% and g03's about 3.6%. ``scripts/cell_share.tcl`` measures the
share on g05's final database.

ECO stage
=========

The grade runs release 1.0's ECO stage (routed parasitics, SLVT for the
drivers of slow nets, flavour swaps for setup and hold). In run g05 that left
one net over the slew limit. A placement buffer (``place3550``) drove 78
loads, and after the flavour swap it was already the largest SLVT buffer,
while 13 of its loads had 320.5 to 326.4 ps of slew at FF against the Liberty
limit of 320 ps.

The grade's own ECO file (``flow/penpont_mkr_1200/eco.tcl``, which the
Makefile runs in place of the common stage) first runs the common stage and
then repairs such a net: the far half of its loads, by distance from the
driver, goes behind a second buffer (SLVT ``BUFx12f``); the stage puts that
buffer at the free place nearest their centre that leaves two free sites on
either side, and no other cell moves; and only the changed nets lose their
wiring and are routed again. Three further measures came from its runs
(runs/README.rst, g06 to g08):

* With every other cell locked, ``detailed_placement`` had left the buffer
  where ``insert_buffer`` put it, over the flip-flop
  ``u_fft.stage6_delayed_im[20]``, in g06 and g07. The placement check
  found it in g08's first ECO stage, and the stage now places the buffer
  itself and checks the placement before routing.

* The router stopped with DRT-1231 on the SE pin of
  ``u_window.odd_half[3]``, 48 um from the new buffer, on a net that the
  stage had not touched. As the router's advice for DRT-1231 goes, that
  pin's net loses its wiring too and is routed afresh. The pins are listed
  in ``flow/penpont_mkr_1200/eco_reroute.txt``; with that entry, run g07's
  router reached 0 markers in four passes.
* In g07 every marker left after the router's first pass (59) was a clock
  net under a non-default rule, the tree's root rule or the trunk rule,
  against a VDD or VSS followpin on M2. The full route had left these
  spacings as they were, and they meet the kit's spacing, but the ECO's
  router reads them as markers against the rule's double spacing and routes
  those clock nets again. The stage therefore takes the rules off the nets
  for its detailed route and puts them back on after it, so that the clock
  nets keep their wiring; the few nets routed in the ECO keep the kit's
  spacing, not the rule's, to the clock nets.

The stage stops if the router leaves a marker or writes no marker report, or
if a changed net has no wiring.

Pin access in the ECO route
---------------------------

Probe p01 (``runs/p01_eco_pin_access.rst``) ran a copy of the stage that
reads an empty reroute list, at 2 threads on g08's routed database. The
buffer went to g08's legal place, the rules came off and only ``net3550`` and
the buffer's net lost their wiring. The router found access for every pin and
then stopped on the same pin as in g06:

.. code-block:: text

   eco: slew_split8173 placed at 60.966 63.99 MX, 0.54 um from its target
   #scanned instances     = 70072
   #stdCellPinNoAp        = 0
   [INFO DRT-0199]   Number of violations = 36.
   [ERROR DRT-1231] Pin u_window.odd_half\[3\]$_DFF_P_/SE does not have access point

So the buffer over ``u_fft.stage6_delayed_im[20]`` in g06 and g07, 47.6 um
east of the flop, was not the cause. Nor is the pin access. The ECO's router
computes it for all 70,072 instances, as the route stage does before fill,
and the SE access points of the flop's master come out the same in both.
The flop's class (``SDFHx1_ASAP7_75t_L`` in R0 at its offset to the M3
tracks, 2,685 instances) keeps 31 points on the pin, from x = 13.833 to
14.805 um on the M2 track at y = 52.965 um. Taking the rules off changes
nothing either, since g06 stopped the same way with them on.

The cause is ``net491``'s wiring from the full route. The SE pins of
``odd_half[3]`` and ``odd_half[4]`` share that M2 track, and the full route
joined them with a straight M2 wire written in two pieces, the second one
starting at x = 14.820 um. That end lies on ``odd_half[3]``'s pin, which ends
at 14.837 um, 15 nm east of the pin's last access point. The router works in
windows of 7 gcells of 0.57 um. The windows of pass 0 hold the whole pin, but
the first repair pass shifts them by 2 gcells, which puts a window edge at
14.82 um (26 gcells), right at the wire's end. A window east of that edge
that rips up the net sees the wire's end on the pin and takes the pin as a
terminal, finds none of its access points inside, and stops. The pass 1
windows were not logged, and the marker that brought pass 1 to that window
was not read, so this chain is inferred from the geometry, from the error
coming in pass 1 only and from the wire ends below.

The stage therefore still needs ``eco_reroute.txt``. Routed afresh, the net
ends on access points, and g07 and g08 passed. ``5_route.odb`` holds 47 such
wire ends, each on an M2 pin (D, SE or SI) of a flip-flop of the wire's own
net, at a point where the pin's master has no access point, and each on an
edge of the first or the second repair pass (a gcell line 7k - 2 or 7k - 5).
``net491``'s end is one of them. Any of the other 46 can stop a later ECO
route the same way if a marker brings one of those passes to its window and
the pin's access points all lie on the other side of the edge. g08's route
ended after pass 1, so pass 2's edges were never tried. A reroute list read
from the database this way, rather than from the router's stops, has not been
through the stage.

Results
=======

Run g08 built all three releases in a fresh clone with an empty build folder
(``make signoff THREADS=12``, at ``4a2a8f6``, and after the grade's ECO stage
stopped on its placement check, again at ``3631be7``). The grade's sign-off
ended ``SIGNOFF PASS`` with 28 checks passed and wrote its row to
``runs/signoff.csv``; every own script in ``scripts/signoff.sh`` passed. Up to
the routed database g08 is g05 byte for byte (``4_cts.odb`` and
``5_route.odb`` have the same md5), so the table differs from g05's only
where the ECO's one buffer reaches.

=================================== ======================== ===================================
figure                              limit                    g08
=================================== ======================== ===================================
setup slack, worst                  no violation             +13.8 ps (func, SS)
hold slack, worst                   no violation             +6.8 ps (FF; TT +13.3, SS +21.3)
slew, worst                         320 ps                   316.6 ps at FF (g05: 326.4)
gates root, A, F, T at SS           120 ps                   31.6, 85.0, 90.8, 91.0 ps
latest clk_rf leaf at SS, TT, FF    350 ps                   304.7, 226.5, 183.2 ps
skew, clk_rf at SS, TT, FF          80 ps                    50.1, 41.7, 36.6 ps
skew at SS, acq, dig, mem, pclk     80 ps                    20.0, 16.9, 61.7, 9.1 ps
static IR drop                      3%                       2.65% (VSS), 2.41% (VDD)
SLVT share                          35%                      0.2% (114 of 66,842 cells)
idle to full standard-cell power    15%                      4.14% (1.700 against 41.089 mW, f01)
sustained full load, block          reported                 78.7 mW (37.6 memories, estimate)
workload average power              reported                 63.9 mW (48.0 memories, estimate)
starting utilization, die           54%, 26,000 um2          54.5%, 24,361 um2, aspect 1.500
trigger latency, frame period       295 (300), 256 cycles    295, 255.9
=================================== ======================== ===================================

The sign-off's DRC deck checked 52 of the die's 260 windows in its default
draw. Two more draws on g08's GDS, ``--seed 2`` and ``--seed 3`` with
``--only drc``, found no judged marker (17,705 and 17,407 markers in the
rules that stock blocks break too, ``runs/g08-drc.rst``). Windows that no
draw picked were not checked.

The ECO stage split ``net3550`` (39 of 78 loads behind ``slew_split8173``,
placed 0.54 um from their centre), and its detailed route went from 42
markers to none in two passes. ``scripts/route_diff.py`` between the routed
and the ECO database finds 3 nets with new wiring: ``net3550``, the new net
and ``net491`` (the listed SE net); every clock net kept its wiring
(``runs/g08_eco_route_diff.txt``), and the rule report is g05's line for line
(``runs/g08_ndr_report.txt``).

Against release 1.0 (run r12) the trunk rule took the branch delays down by
2.9 ps to gate F and 7.3 ps to gate T, whose branch runs 77 um on M6. It
costs two neighbouring tracks beside each of its 193 um of wire, 385 um of
track length, against 329,000 um of signal wiring
(``runs/g05_ndr_report.txt``). The IR estimate before routing
(``scripts/ir_estimate.tcl`` on g04's tree stage, calibrated to release 1.0's
2.61%) gave 2.69%, and the sign-off gave 2.65%, so the grid was kept.

Spare cells and later changes
=============================

The grade holds no spare cells, because every cell must serve the function
(design review, SG-2). A later change to the grade is therefore a functional
ECO on its routed database, as release 1.1 is on release 1.0's. It adds
cells, so the base layers change as well as the metal and via masks, and it
cannot be a metal-only change. Such an ECO keeps the non-default rule on the
clk_rf trunk.
