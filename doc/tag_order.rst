===========
Release 1.5
===========

Release 1.5 is release 1.4 with one more repair of the function: no unit
orders the frames of two streams by the difference of their tags. It has
release 1.4's function with that repair, release 1.0's clocks, constraints
and targets, and release 1.3's outline, pin places, flow and limits. It is
laid out afresh from synthesis to GDS.

``make tag-src`` copies release 1.4's sources (``build/penpont_mkr_wide_fix/src``,
written by ``make fix-src``) into ``build/penpont_mkr_wide_tag/src`` and
applies the patch set in ``eco/tag_order``: ``rtl.patch`` for the RTL,
``bench.patch`` for the testbench and ``cases.patch`` for the case generator
and the case that it writes. The reference model is release 1.1's, as in
release 1.4. ``make tag`` (``make DESIGN=penpont_mkr_wide_tag views``) builds
the layout into ``build/penpont_mkr_wide_tag`` from the block folder
``flow/penpont_mkr_wide_tag``, whose files take the wide derivative's whole.
It is signed off with ``signoff/penpont_mkr_wide_tag.toml``, which includes
the specification's limits for the 2:1 outline
(``signoff/penpont_mkr_wide.limits.toml``). Releases 1.0 to 1.4 are built
from their own files as before and keep their function.

Repair
======

=============================== ========== =====================================================
rule                            unit       the design
=============================== ========== =====================================================
every complete frame drains to  record     Results of a frame that a stop cut off are not taken.
its record and its RF trigger              Results and event fields are paired by the number of
                                           the complete frame, from a count that only frame_done
                                           advances, and ordered by that number.
a frame that is discarded gives alignment  Each complete frame's tag is held, in the slot of its
no RF trigger                              tag modulo 4, from frame_done to its decision. A
                                           decided frame is complete when its slot holds its tag;
                                           the unit hands that outcome and the frame's number to
                                           the record unit.
=============================== ========== =====================================================

The rules are those of the Penpont-MKR specification, sections RF channel and
Frames, and of the Penpont-MKR interface manual, sections RF trigger and
Registers (CNT_REC_LOST). The specification's sections Frames and Peak and
markers state how tags name and order frames in this release.

A slot is written again only by the frame four completions later. Within a
stream frames complete N cycles apart and a frame is decided about 295 cycles
after its last sample, and the first frame of a later stream completes at the
earliest 2N cycles after that stream's start, so a complete frame's slot
still holds its tag at its decision. Frames that open and are never read
change neither the slots nor the count.

Tests
=====

The stream break run (``+test=stream_break +seed=11``) gains segments 3 to 7
after its three segments of release 1.4, with 2^15 one-sample streams opened
by back-to-back CTRL writes twice (clk_acq, clk_dig and clk_mem paused, as in
the edge run's lone streams):

- segment 3 takes 3.5 N/2 samples and breaks, so its frames 0 and 1 are
  complete and frame 2 is read and discarded; after the lone streams, segment
  4 takes N samples and breaks, and its frame 0 must give its record with
  CNT_REC_LOST still 0; segment 5, a later stream, must give its five
  records, none with bit 80;
- segment 6 takes 2N samples with every point over in level mode and breaks;
  after the lone streams, segment 7 takes N/2 + 2 samples and breaks, so its
  only read frame is discarded and must give no rf_trig pulse.

The records are the reference model's; the counters and the number of lone
streams come from the case generator. On release 1.4's RTL the run fails
(segment 4's record never arrives, CNT_REC_LOST reads 1, segment 5's first
record differs in bit 80, and segment 7 gives one pulse with marker 11111);
on release 1.5's RTL it passes. The sign-off configuration has a
``[[fault]]`` for each half of the repair (``eco/tag_order/faults``).

Layout
======

Release 1.5 is a new layout run and not an ECO on release 1.4's routed
database, for the reasons of release 1.4 (doc/repairs.rst, section Layout):
release 1.4 has no spare cells, and the method of release 1.1 would leave the
repair's new registers (the alignment unit's slots, count and held number,
157 flip-flops in place of release 1.4's 16) out of the scan chains and let the router change
untouched nets. The outline and pins are held at release 1.3's: the floorplan
keeps its 397 rows (223.02 x 111.51 um), so the block replaces releases 1.3
and 1.4 at the top without a new outline. The netlist is 113 um2 larger than
release 1.4's, for which the setup asks for 54.3%.

Results
=======

The figures below are those of run t01 (``runs/t01.rst``), whose first full
sign-off passed. The limits are release 1.3's.

=================================== ======================== =====================================
figure                              limit                    t01
=================================== ======================== =====================================
setup slack, worst                  no violation             +22.4 ps (func, SS; TT +209.4, FF
                                                             +289.9); shift +3.49 ns
hold slack, worst                   no violation             +1.2 ps (FF; TT +6.8, SS +12.4), from
                                                             the input ``scan_in[5]``
slew, capacitance, worst            320 ps, 23.04 fF         301.2 ps (SS), 8.35 fF (FF)
gates root, A, F, T at SS           120 ps                   31.0, 85.0, 91.5, 93.7 ps
latest clk_rf leaf at SS, TT, FF    350 ps                   293.7, 218.6, 176.8 ps
skew, clk_rf at SS, TT, FF          80 ps                    50.8, 38.1, 30.5 ps
skew at SS, acq, dig, mem, pclk     80 ps                    11.9, 11.2, 45.7, 7.1 ps
static IR drop                      3%                       2.07% (VDD), 2.05% (VSS)
SLVT share                          35%                      1.5% (1,000 of 67,844 cells)
idle to full standard-cell power    15%                      4.45% (1.586 against 35.664 mW, TT)
sustained full load, block          reported                 69.1 mW (33.5 memories, estimate)
workload average power              reported                 61.9 mW (47.2 memories, estimate)
cells at synthesis, placed          about 62,000             62,766, 67,844
starting utilization, die           54%, 25,500 um2, 2:1     54.3%, 24,869 um2, 2.000
utilization routed                                           60.4%
trigger latency, frame period       295 (300), 256 cycles    295, 256
DRC, judged markers                 none                     none in the default draw and in
                                                             ``--seed 2``
scan shift, reset simulation        every chain, no unknown  8 of 8, pass
=================================== ======================== =====================================

The hold figure is the smallest of the six releases (1.0 to 1.4 had 6.1 to
7.0 ps): the ECO stage swaps cells one flavour slower, and on this path from
an input no swap was left. The ECO stage routed no net again, so its route
diff finds none of the 582 clock nets changed.

Known limits
============

- The snapshot comparison of the window and trace units stays a tag
  difference (Penpont-MKR interface manual, section Configuration
  snapshots). The reasoning in the specification, section Frames, that it
  meets only frames a few tags from the snapshot's has no bench run of its
  own.
