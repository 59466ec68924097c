===========
Release 1.6
===========

Release 1.6 is release 1.5 with one more repair of the function: the record
unit pairs trace results with event fields while the record crossing is in
reset, so that no record is lost after a reset however many frames complete
during it. It has release 1.5's function with that repair, release 1.0's
clocks, constraints and targets, and release 1.3's outline, pin places, flow
and limits. It is laid out afresh from synthesis to GDS.

``make join-src`` copies release 1.5's sources (``build/penpont_mkr_wide_tag/src``,
written by ``make tag-src``) into ``build/penpont_mkr_wide_join/src`` and
applies the patch set in ``eco/join_reset``: ``rtl.patch`` for the RTL,
``bench.patch`` for the testbench and ``cases.patch`` for the case generator
and the case that it writes. The reference model is release 1.1's, as in
releases 1.4 and 1.5. ``make join`` (``make DESIGN=penpont_mkr_wide_join
views``) builds the layout into ``build/penpont_mkr_wide_join`` from the
block folder ``flow/penpont_mkr_wide_join``, whose files take the wide
derivative's whole. It is signed off with
``signoff/penpont_mkr_wide_join.toml``, which includes the specification's
limits for the 2:1 outline (``signoff/penpont_mkr_wide.limits.toml``).
Releases 1.0 to 1.5 are built from their own files as before and keep their
function.

Repair
======

=============================== ========== =====================================================
rule                            unit       the design
=============================== ========== =====================================================
after a reset of the record     record     The pairing of results and event fields runs while
crossing, records of later                 the crossing is in reset too; only the launch waits.
frames are written as usual                A pair that matches in the reset stays in place until
                                           the next frame's results replace it, when its event
                                           fields count as a lost record, or until the release,
                                           when it is launched with bit 80 set.
=============================== ========== =====================================================

The rule is that of the Penpont-MKR interface manual, section Resets
(rst_mem_n), and the pairing is described in the Penpont-MKR specification,
sections Frames and Records.

Orders taken from a wrapping difference
=======================================

Every comparison in the RTL that orders two values by the sign of their
difference was read for whether the inputs can part the two values by half
their range:

=============================== ============== ===================================================
comparison                      unit           what bounds the difference
=============================== ============== ===================================================
held results against the head   record         Neither half waits while frames complete: the
of the event field queue (bit                  pairing runs in a crossing reset too, so the two
15 of the numbers' difference)                 numbers stay within a few frames of each other.
                                               Release 1.5 paused the pairing for the length of
                                               the reset, which the inputs choose.
a frame's tag against a         window,        A snapshot still pending when no frame is in
pending snapshot's (bit 15)     trace          flight in the input, window, FFT and trace units is
                                               loaded at once. Frames are in flight only while a
                                               stream is read and for its drain, a stream that is
                                               read loads the snapshot at its first frame opened
                                               after the commit, and a stream that reads no frame
                                               keeps no unit busy; so the snapshot meets only
                                               frames a few tags from its own (specification,
                                               section Frames).
an event's timestamp against    alignment      Comparisons of timestamps are modulo 2^48 by the
the sample counter and the                     specification (section RF channel). An event waits
frame starts (bit 47)                          at the FIFO head only while it is at most 2^20
                                               samples ahead, which the ahead test bounds.
=============================== ============== ===================================================

The alignment unit's slots and the trace unit's first-frame test compare
tags for equality only, and the FIFO pointers are Gray counts compared for
equality.

Tests
=====

The reset run (``+test=reset_each +seed=3``) gains segment 7 after its
segment 6. One gap-free stream of samples that repeat every N/2 runs under a
committed configuration with ``rec_tready`` high and no trigger events.
rst_mem_n is asserted 60 clk_rf cycles after frame 8 opens and released 60
cycles after frame 32,840 opens, so 32,832 frames complete during the reset;
the stream is switched off after frame 32,857 opens, so frames 0 to 32,855
are complete. The records of
frames 0 to 4 must arrive, those of frames 5 to 32,835 become ready in the
reset and must be missing, frame 32,836's must arrive with bit 80 set and
every later frame's must arrive as usual. CNT_REC_LOST, CNT_REC_WRITTEN and
CNT_FRAMES must then read the case generator's values (the 32,831 records
lost, the 20 written since the release, every frame counted).

The records are the reference model's for the first twelve frames; every
frame from the third on gives the twelfth's record with its own timestamp,
which the case generator checks. The links carry no event and clk_mem's side
stays in reset, so clk_acq, clk_dig and clk_mem are paused through the hold,
from 100 ns after the assertion to one frame before the release, to keep the
run to seconds.

On release 1.5's RTL the run fails: no record after the release arrives
(segment 7 frames 32,836 to 32,855), CNT_REC_LOST reads 0x8051 for 0x8041,
CNT_REC_WRITTEN 0 for 20 and CNT_FRAMES 0x8065 for 0x8069. On release 1.6's
RTL it passes. The sign-off configuration has a ``[[fault]]`` that puts the
pause of the pairing back (``eco/join_reset/faults/join_waits_reset.patch``).

Layout
======

Release 1.6 is a new layout run and not an ECO on release 1.5's routed
database. The repair adds no register, so release 1.1's ECO method would not
leave registers out of the scan chains here, but release 1.5 has no spare
cells, and that method places the changed logic into gaps and lets the
router pass over untouched nets (doc/eco.rst, Known limits). A new run of
release 1.5's flow places the changed join with the rest and closes timing
with the flow's own repairs. The outline and pins are held at release 1.5's:
54.3% gives the same 397 rows (223.02 x 111.51 um), the LEF's PIN sections
equal release 1.5's byte for byte, and the block replaces releases 1.3 to
1.5 at the top without a new outline.

The ECO stage is the wide derivative's with one step of its own
(``flow/penpont_mkr_wide_join/eco.tcl``). After extraction the routed
database had one setup endpoint under zero, and the common stage's setup
repair (``repair_timing -sequence vt_swap``) stopped with signal 11 in the
global router's database callback at its first swap. Releases 1.3 to 1.5 had
no setup miss at that point, so their ECO stages never swapped there, and
their files stay as they are. Release 1.6's stage makes the setup step
itself: on each path under the 5 ps margin, the logic cell with the largest
delay that is not yet SLVT goes one flavour faster by ``replace_cell``, which
keeps footprint, pins and wiring.

Results
=======

The figures below are those of run j01 (``runs/j01.rst``), whose first full
sign-off passed. The limits are release 1.3's.

=================================== ======================== =====================================
figure                              limit                    j01
=================================== ======================== =====================================
setup slack, worst                  no violation             +8.6 ps (func, SS; TT +240.0, FF
                                                             +290.7); shift +3.52 ns
hold slack, worst                   no violation             +5.4 ps (FF; TT +14.4, SS +25.8)
slew, capacitance, worst            320 ps, 23.04 fF         285.1 ps (SS), 8.31 fF (FF)
gates root, A, F, T at SS           120 ps                   30.9, 84.7, 89.8, 91.0 ps
latest clk_rf leaf at SS, TT, FF    350 ps                   297.6, 221.8, 179.5 ps
skew, clk_rf at SS, TT, FF          80 ps                    42.3, 36.8, 33.4 ps
skew at SS, acq, dig, mem, pclk     80 ps                    17.6, 11.7, 29.3, 9.4 ps
static IR drop                      3%                       2.06% (VDD), 2.05% (VSS)
SLVT share                          35%                      1.7% (1,127 of 68,053 cells)
idle to full standard-cell power    15%                      4.45% (1.583 against 35.613 mW, TT)
sustained full load, block          reported                 69.1 mW (33.5 memories, estimate)
workload average power              reported                 61.9 mW (47.2 memories, estimate)
cells at synthesis, placed          about 62,000             62,866, 68,053
starting utilization, die           54%, 25,500 um2, 2:1     54.3%, 24,869 um2, 2.000
utilization routed                                           60.4%
trigger latency, frame period       295 (300), 256 cycles    295, 256
DRC, judged markers                 none                     none in the default draw
scan shift, reset simulation        every chain, no unknown  8 of 8, pass
=================================== ======================== =====================================

Setup is the smallest of the releases in the 2:1 outline (release 1.5 had
+22.4 ps), on the same path class, from the FFT output register to the
trace unit's squarer; hold is +5.4 ps, where release 1.5 had +1.2 ps on an
input path.

Known limits
============

- The reset run's segment 7 is long: about 40 s on the RTL and about 25
  minutes a start on the final netlist, so the sign-off configuration's
  patience is 10. It pauses clk_acq, clk_dig and clk_mem through the hold,
  as release 1.5's lone streams do, and its records come from a stream whose
  samples repeat every N/2.
- The snapshot comparison of the window and trace units stays a tag
  difference; its bound, above, rests on reasoning and has no bench run of
  its own.
- The ECO stage's setup step is this release's own; why ``repair_timing``
  crashes in the global router's callback on this database was not followed
  further.
