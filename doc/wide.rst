===============
Wide derivative
===============

The wide derivative is Penpont-MKR for a slot of 2:1 (width over height)
beside the RF down-converter. It has the function of release 1.1 (the RF
trigger edge mode), release 1.0's clocks, constraints and targets, and the
same neighbours on the same sides, so its pin sides and the order of the pins
along each side are release 1.0's. It is laid out afresh from synthesis to
GDS, so it is a new layout and not an ECO.

``make wide`` (``make DESIGN=penpont_mkr_wide views``) builds it into
``build/penpont_mkr_wide`` from the block folder ``flow/penpont_mkr_wide``,
whose design description lists release 1.1's patched sources. Its setup,
floorplan and ECO files are its own, and its clock files take release 1.0's
procedures and replace the placement of the regional gates. It is signed off
with ``signoff/penpont_mkr_wide.toml``, which includes the specification's
limits for the derivative (``signoff/penpont_mkr_wide.limits.toml``).
Releases 1.0, 1.1 and 1.2 are built as before and do not change. The plan
behind this section is the Penpont-MKR architecture note, section Wide
derivative, and its review is in the design review, section Wide derivative.

Against release 1.1
===================

=========================================== ===================== =====================
item                                        release 1.1           wide derivative
=========================================== ===================== =====================
configuration                               ``penpont_mkr_edge``  ``penpont_mkr_wide``
sources, bench, cases, model                release 1.0's with    the same
                                            the edge patches
clocks, port delays, modes, exceptions      release 1.0's SDC     the same files
synthesis                                   release 1.0's at      the same; the netlist
                                            941 ps                equals release 1.1's
layout                                      ECO on release 1.0    laid out afresh
die                                         191.16 x 127.44 um    223.02 x 111.51 um
core                                        184.68 x 123.12 um    214.38 x 107.19 um
core rows                                   456 (57 groups of 8)  397
margins north and south, east and west      2.16, 3.24 um         2.16, 4.32 um
pin sides and order                         release 1.0's         the same
M6 strap pitch                              10.8 um               10.368 um
clk_rf trunk and branch nets                plain wires           double spacing, M4
                                                                  to M7
regional gate T from its branch buffer      79 um                 85 um
setup margin of the flow's repairs          0 ps                  5 ps
insertion, gate, skew limits                350, 120, 80 ps       the same
idle ratio, IR drop, SLVT, top layer        15%, 3%, 35%, M7      the same
RF trigger latency, frame period            295 (300), 256        the same
=========================================== ===================== =====================

Outline
=======

The floorplan script sizes the core at 54% over the synthesized cells and the
macros. The derivative's synthesis is release 1.1's netlist byte for byte
(62,131 cells), which the floorplan counts as 8,153.2 um2 of cells and
4,233.7 um2 of macros, so the core needs 22,939 um2. A 2:1 core of that area
is 107.09 um high, 396.6 rows of 0.27 um. The specification's limits take
the row count nearest 54%, so the floorplan takes whichever of the two row
counts around the exact height comes nearer (setting ``core_rows_nearest``).
Release 1.0's rule of whole groups of eight rows (2.16 um) would give 400
rows, 53.1% and a die of 224.64 x 112.32 um (25,232 um2), 1% under the area
bound.

====== =============== ========== ===========
rows   core um         area um2   utilization
====== =============== ========== ===========
396    213.84 x 106.92 22,864     54.18%
397    214.38 x 107.19 22,979     53.90%
====== =============== ========== ===========

With 397 rows and margins of 2.16 um north and south and 4.32 um east and
west, core and die are both 2:1. The die is 223.02 x 111.51 um, 24,869 um2
with an aspect of 2.000, against the limits of 25,500 um2 and 1.99 to 2.01.
It is 31.9 um wider and 15.9 um lower than release 1.0's.

A macro's origin is put on the 48 nm grid of the M4 tracks. Release 1.0's
core is a whole number of eight-row groups high, which keeps its north edge
on that grid. This core is not, so each north macro is rounded down onto the
grid and stands 6 nm inside the core's north edge. The project's floorplan
check counts a macro within one grid step of an edge as on it.

Macros
======

The west macro column (overlap buffer north-west, window table south-west,
both pins east) and the record banks (two pairs north-east and south-east,
each facing its 20 um channel) are placed as in release 1.0. The logic lies
between them in data-flow order: input and window, the FFT, then trace,
alignment and records. That span is 152.58 um wide against release 1.0's
122.88 um. Each FFT macro keeps the share of the span at which it stood in
release 1.0, so the delay lines and twiddle tables spread with the longer
butterfly rows and stay beside their stages.

=================== ===== ================= ================= =================
macro               share release 1.0 x um  from the share um placed at x um
=================== ===== ================= ================= =================
delay line 128      0.23  36.94             43.45             40.56
delay line 64       0.44  62.79             75.50             83.76
delay line 32       0.62  84.95             102.96            106.50
twiddle table 0     0.41  59.10             70.92             80.63
twiddle table 1     0.61  83.11             101.43            102.23
=================== ===== ================= ================= =================

Positions are the macros' west edges from the core's south-west corner. The
FFT macros are 6.08 to 14.63 um wide and the M7 supply straps stand in pairs
21.6 um apart, so a macro can fall between two pairs and then draws its
current along one M6 strap from the nearest M7 via. At the trial tree stage
twiddle table 0 stood so, and the IR estimate gave 4.4% on VSS and 4.6% on
VDD there, against 2.61% and 2.37% for release 1.0's tree stage. With the
tables moved, delay lines 64 and 32 stood so and took the worst drop (2.71%
on VDD). Each FFT macro's centre therefore goes to the M7 pair nearest its
share, at most half a pitch (10.8 um) away. In release 1.0 every FFT macro
stands under a pair.

The stacks fit the core height. The west column is 33.6 + 42.0 um of macros
with 8 um of halo, which leaves 23.59 um for the I/Q pins. The banks are
2 x 42.0 um with 8 um of halo, which leaves 15.19 um for the stream pins. The
tallest delay line takes 31% of the height, and the twiddle tables 6 um.

Pins
====

Each side keeps release 1.0's order, read from its committed table
(``tests/pin_order/penpont_mkr.txt``). clk_rf and clk_mem stand on the
centre line, pclk at the middle of the south window and clk_acq and clk_dig
at a quarter and three quarters of the north window. The pins between two
clock pins, or between a clock pin and a window's end, are spread evenly.

====== ==== ========= ============== ======================
side   pins window um pitch, closest release 1.0's window,
                      um             pitch, closest um
====== ==== ========= ============== ======================
west   35   23.59     0.432, 0.384   39.52, 0.096, 0.096
east   69   15.19     0.240, 0.192   31.12, 0.096, 0.096
north  110  28.08     0.240, 0.144   17.50, 0.096, 0.048
south  101  32.36     0.144, 0.144   24.21, 0.096, 0.096
====== ==== ========= ============== ======================

Pitches are the most common and the closest step between neighbouring pins
in the derivative's LEF (``scripts/pin_table.py`` on the clean checkout's
build). In release 1.0's order pclk is the last pin of the south side, so
the 100 other south pins share the western half of that window. Every pitch
is at least three M5 tracks, and release 1.0's closest is one.

Power grid
==========

The grid is release 1.0's (M1 rails, M2 followpins, M5 straps at 5.4 um, M6
at 10.8 um, M7 at 21.6 um as the supply pins, M5 at 1.08 um over every
macro) but for the M6 pitch. The twiddle tables are 6 um tall, less than
that pitch, so the core height decides whether an M6 strap crosses them. At
107.19 um none did, and their supply pins were left unconnected (PSM-0069 in
the first floorplan). The pitch is shortened to 10.368 um, so that strap 10
runs across the middle of the north band.

Clock plan
==========

The clk_rf trunk is release 1.0's star: the root gate beside the clk_rf pin
drives one BUFx16f branch buffer for each regional gate, and each branch is
one wire to its gate. Gate T stands 0.52 of the span from the west macro
column, 14 um west of release 1.0's share (section Trial placement). The
trunk and branch nets and the delay chains of the enable registers get a
non-default rule of double spacing on the clock layers M4 to M7 only (flow
setting ``rf_trunk_ndr``). The tree builder's own root rules have double
spacing on every layer, and the clock repair sets them back to the kit's
spacing on M1 to M3, where the 1200 grade's ECO router read them as markers
against the M2 followpins and routed those clock nets again.

Release 1.0's three branch stages at SS fit 19.2 ps plus 0.25 ps per um of
wire (the design review, WD-2). Gate T's enable register stands at 0.52 of
the span and the gate beside it, about 85 um from its branch buffer, which
gives about 40 ps for the branch. At the tree stage with placement
parasitics, where the rule's spacing is not seen, the gate measured 102.1 ps
(trial w05), and the branch stage 39.7 ps. The trunk rule saved 7.3 ps over
77 um of branch on the 1200 grade, so the routed gate is expected near 94 ps.
No branch gets a repeater.

Two measures of the derivative's own clock repair file keep the trees within
their skew, and release 1.0's procedures are not changed. The split groups of
the clock slew repair get a BUFx8 instead of a BUFx4, after a BUFx4 drove
30 um of wire to the south-east record bank's clock buffer. The clk_mem
leaves are balanced as the clk_rf leaves are: a leaf (the registers of one
leaf net, or a macro with its buffer) whose mean arrival is more than 40 ps
before the latest clk_mem sink gets a chain of delay buffers. The record
banks' clock pins stand at the far ends of their columns, and in two trial
trees clk_mem reached 88 and 93 ps of skew with a bank latest. Run on the
88 ps tree, the balance put 3 buffers on 2 leaves and left 43.6 ps.

Port and cross-block budgets
============================

The external delays are release 1.0's. Counted from the mean clock arrival
of the port registers, less the setup uncertainty, the budgets inside the
block are:

=================================== ================================ ==========
path                                budget                           ps
=================================== ================================ ==========
I/Q pins to first register          941 - 425 - 28.3                 487.7
last register to RF trigger pins    941 - 520 - 28.3                 392.7
record stream pins (clk_mem)        1250 - 625 - 37.5                587.5
analog trigger pins (clk_acq)       1600 - 640 - 48.0                912.0
digital trigger pins (clk_dig)      2000 - 800 - 60.0                1140.0
=================================== ================================ ==========

Every port register stands beside its pins. The longer core moves the trace
unit further from the FFT's output and from the trigger pins, and those paths
keep their pipeline registers. ``scripts/cross_paths.tcl`` times them at SS.

IR drop
=======

The strap grid is release 1.0's but for the M6 pitch, so the drop is expected
near release 1.0's, 2.61% on VSS and 2.37% on VDD (run r12 sign-off).
``scripts/ir_estimate.tcl`` is calibrated on the VSS figure, and on release
1.0's tree-stage database it gives 2.61% on VSS and 2.37% on VDD, both
rails as signed off, so the estimate at the tree stage stands for the
sign-off figure on each rail.

Trial placement
===============

The trials placed the derivative and took it through the tree stage, each
read at SS with placement parasitics (``runs/w01-w06.rst``). Each row below
changed one thing against the row before it, and w06 is the floorplan as
released. The clean checkout's tree stage at 3 threads gave w06's figures to
the tenth of a picosecond.

============================ ======= ======= ======= ======= ======= =======
figure at SS, ps             w01     w02     w03b    w04     w05     w06
============================ ======= ======= ======= ======= ======= =======
gate A                       90.0    89.9    90.1    89.9    89.9    90.0
gate F                       99.6    103.5   99.6    99.5    99.5    99.6
gate T                       106.6   109.9   102.2   106.4   102.1   102.2
latest clk_rf leaf           342.1   326.9   312.0   323.7   310.7   314.6
clk_rf skew                  41.2    40.9    50.7    41.0    43.2    47.9
clk_mem skew                 33.1    93.3    30.6    88.2    47.5    36.0
IR estimate VDD, VSS (%)             4.57,                   2.71,   2.06,
                                     4.36                    2.39    2.06
============================ ======= ======= ======= ======= ======= =======

w02 gave the long branches a BUFx24, w03b moved gate T west, w04 gave the
slew repair's split groups a BUFx8, w05 added the clk_mem balance and the
twiddle tables under M7 pairs, and w06 put the delay lines under M7 pairs
too. In w06 the worst drop moved from the FFT macros to twiddle table 1 and
record bank 1, at 2.06% on each rail.

ECO stage
=========

The derivative's ECO file (``flow/penpont_mkr_wide/eco.tcl``) runs the common
stage (routed parasitics, SLVT for the drivers of slow nets, flavour swaps for
setup and hold) and then splits any net still over the slew or capacitance
limit: the far half of its loads goes behind an SLVT ``BUFx12f``, placed at
the free place nearest their centre with two free sites on either side, and
only the changed nets lose their wiring. The router keeps every non-default
rule. The Makefile then compares the routed and the ECO database with
``scripts/route_diff.py`` and fails if a net of the five clock networks
changed its wiring.

In run w07 the common stage swapped 55 cells one flavour slower for hold and
left one net over the limits, the test_mode buffer's net, whose loads are the
five clock gates' test enables from the root gate to the record unit. The
stage's own report read 352.8 ps of slew at the root gate's SE pin against
320 ps. The split put 3 of its 5
loads behind a new buffer 1.6 um from their centre, and the ECO route went
from 33 markers to none in two passes. No pin lost its access point. Two nets
have new wiring, the split net and the new one, and none of the 568 clock
nets (``runs/w07_eco_route_diff.txt``).

Results
=======

Run w07 built the derivative in a fresh clone with an empty build folder,
beside releases 1.0 to 1.2, and ``make signoff`` ended its sign-off with
``SIGNOFF PASS``, 28 checks passed, and wrote its row to
``runs/signoff.csv``. Every own script of ``scripts/signoff.sh`` passed on
its database (``runs/w07.rst``). Run w08 built it again in a fresh clone on
a new machine, at 12 threads in every stage where w07 had used 3 and 8, and
its sign-off compared the 18 figures of w07's row and found them equal
(``SIGNOFF PASS``, 29 passed); its own scripts gave the figures below to the
last digit (``runs/w08.rst``).

=================================== ======================== =====================================
figure                              limit                    w07
=================================== ======================== =====================================
setup slack, worst                  no violation             +21.9 ps (func, SS; TT +231.7, FF
                                                             +281.9); shift +3.54 ns
hold slack, worst                   no violation             +7.0 ps (FF; TT +13.7, SS +22.7)
slew, capacitance, worst            320 ps, 23.04 fF         314.5 ps (SS), 9.16 fF (FF)
gates root, A, F, T at SS           120 ps                   31.0, 84.4, 91.8, 92.9 ps
latest clk_rf leaf at SS, TT, FF    350 ps                   295.4, 219.3, 176.9 ps
skew, clk_rf at SS, TT, FF          80 ps                    48.5, 37.0, 32.8 ps
skew at SS, acq, dig, mem, pclk     80 ps                    19.3, 17.6, 27.8, 9.8 ps
static IR drop                      3%                       2.06% (VDD), 2.05% (VSS)
SLVT share                          35%                      1.6% (1,049 of 67,590 cells)
idle to full standard-cell power    15%                      4.45% (1.581 against 35.504 mW, TT, f01)
sustained full load, block          reported                 69.0 mW (33.5 memories, estimate)
workload average power              reported                 61.8 mW (47.2 memories, estimate)
cells at synthesis, placed          about 62,000             62,120, 67,590
starting utilization, die           54%, 25,500 um2, 2:1     53.9%, 24,869 um2, 2.000
utilization routed                                           60.0%
trigger latency, frame period       295 (300), 256 cycles    295, 256
DRC, judged markers                 none                     none in three draws (default, seeds 2, 3)
scan shift, reset simulation        every chain, no unknown  8 of 8, pass
=================================== ======================== =====================================

The trunk rule covers the 5 trunk nets and 20 delay chains, 212 um of wire,
all of the branches on M4 (A 31.8, F 76.2, T 84.8 um), and costs 402 um of
track length beside them (``runs/w07_ndr_report.txt``). Against release 1.0
(run r12) gate F arrives 1.9 ps and gate T 5.4 ps earlier, though branch T
is 5 um longer. The worst setup path is the one that the review named, the
FFT's output register to the trace unit's squarer, at +21.9 ps
(``runs/w07_worst_paths.txt``). The routed usage map
(``doc/images/penpont_mkr_wide_congestion.png``) has no tile over 80% on any
layer; the west and east pin windows reach 40% and 30% on their busiest
layer. ``scripts/cross_paths.tcl`` on the final database gives every
cross-block class positive, the smallest the record ready pin at +54.6 ps.

