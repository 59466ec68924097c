===========
Release 1.4
===========

Release 1.4 is the wide derivative (release 1.3) with three repairs of the
function. It has release 1.1's function with those repairs, release 1.0's
clocks, constraints and targets, and release 1.3's outline, pin places, flow
and limits. It is laid out afresh from synthesis to GDS.

``make fix-src`` copies release 1.1's patched sources
(``build/penpont_mkr_edge/src``, written by ``make edge-src``) into
``build/penpont_mkr_wide_fix/src`` and applies the patch set in
``eco/repairs``: ``rtl.patch`` for the RTL, ``bench.patch`` for the
testbench and ``cases.patch`` for the case generator and the cases it
writes. The reference model is release 1.1's. It models neither the
counters, APB nor the frame tags, so the case generator gives the expected
results of the three new tests. ``make fix`` (``make
DESIGN=penpont_mkr_wide_fix views``) builds the layout into
``build/penpont_mkr_wide_fix`` from the block folder
``flow/penpont_mkr_wide_fix``, whose files take the wide derivative's whole.
It is signed off with ``signoff/penpont_mkr_wide_fix.toml``, which includes
the specification's limits for the 2:1 outline
(``signoff/penpont_mkr_wide.limits.toml``). Releases 1.0 to 1.3 are built
from their own files as before and keep their function.

Repairs
=======

============================ ============ =========================================================
rule                         unit         the design
============================ ============ =========================================================
CNT_FRAMES counts every      record       A record dropped at the join of results and event fields,
record assembled                          or at the full field queue, adds to CNT_FRAMES as it adds
                                          to CNT_REC_LOST. A record lost in the crossing was counted
                                          at its launch.
an access that waits across  registers    A transfer that the crossing reset sends back keeps the
rst_rf_n is carried out                   outcome decided when it first waited, and the reset
after the release                         configuration holds no window against a waiting write.
the first frame of a stream  input        While the input unit waits for a stream start, it skips
has no previous frame                     one tag when the next tag would follow the last frame
                                          read, so a new stream never continues the tags of the
                                          last decided frame.
============================ ============ =========================================================

The rules are those of the Penpont-MKR interface manual, sections Registers
(CNT_FRAMES), Resets and Table access, and of the Penpont-MKR specification,
section Peak and markers.

Layout
======

Release 1.4 is a new layout run and not an ECO on release 1.3's routed
database. Release 1.3 has no spare cells, so an ECO there would take the
method of release 1.1 (doc/eco.rst): new cells placed into gaps, new
registers outside the scan chains and the router's pass over untouched
nets. A new run of the same flow re-places the small changes with the rest,
stitches every register into the chains and closes timing with the flow's
own repairs. The outline and pins are held at release 1.3's: the floorplan
keeps its 397 rows (223.02 x 111.51 um), so the block replaces release 1.3
at the top without a new outline. The repaired netlist is 27 um2 smaller
than release 1.3's, for which 54% is nearest to 396 rows, so the setup asks
for 53.8%.

Results
=======

The figures below are those of run f01 (``runs/f01.rst``), whose release run
of the sign-off passed. The limits are release 1.3's.

=================================== ======================== =====================================
figure                              limit                    f01
=================================== ======================== =====================================
setup slack, worst                  no violation             +19.7 ps (func, SS; TT +239.0, FF
                                                             +287.6); shift +3.50 ns
hold slack, worst                   no violation             +6.2 ps (FF; TT +14.4, SS +13.9)
slew, capacitance, worst            320 ps, 23.04 fF         288.4 ps (SS), 7.50 fF (FF)
gates root, A, F, T at SS           120 ps                   30.9, 85.7, 91.1, 93.4 ps
latest clk_rf leaf at SS, TT, FF    350 ps                   299.4, 222.6, 181.1 ps
skew, clk_rf at SS, TT, FF          80 ps                    45.7, 36.0, 31.6 ps
skew at SS, acq, dig, mem, pclk     80 ps                    17.6, 6.4, 43.3, 6.1 ps
static IR drop                      3%                       2.07% (VDD), 2.06% (VSS)
SLVT share                          35%                      1.4% (946 of 66,564 cells)
idle to full standard-cell power    15%                      4.34% (1.536 against 35.419 mW, TT)
sustained full load, block          reported                 68.9 mW (33.5 memories, estimate)
workload average power              reported                 61.8 mW (47.2 memories, estimate)
cells at synthesis, placed          about 62,000             61,750, 66,564
starting utilization, die           54%, 25,500 um2, 2:1     53.8%, 24,869 um2, 2.000
utilization routed                                           59.5%
trigger latency, frame period       295 (300), 256 cycles    295, 256
DRC, judged markers                 none                     none in the default draw
scan shift, reset simulation        every chain, no unknown  8 of 8, pass
=================================== ======================== =====================================

The ECO stage swapped 57 cells one flavour slower for hold and routed no net
again, so its route diff finds none of the 632 clock nets changed. The
repaired netlist has 370 cells fewer than release 1.3's at synthesis,
although the repairs add registers and their logic. The difference was not
traced to its cells. Synthesis also packs the FFT's fourth and fifth
delay lines into other words than releases 1.0 to 1.3, so the sign-off
configuration lists them under ``[[retimed]]``, as release 1.1's does.
