g05, the grade in a fresh clone
===============================

``make signoff THREADS=12`` was started in a fresh clone of commit
``a086c63`` with an empty build folder, and built the grade first. Its tree
stage repeated g04's figures exactly (setup repair to +6.6 ps, 2,955 hold
buffers), since only the trunk rule differs and the tree stage does not see
it. The detailed router, now with double spacing alone, reached 0 markers in
its 39th pass (16,132, 2,038, 1,131, 40, 3, then 2 to 1 for thirty passes).
Stage times at 12 threads: synthesis 63 s, floorplan 52, placement 277, tree
270, route 1,869, ECO 212, final 90.

The grade's sign-off was run from the project's checkout on the clone's
database (``-D build``) while the clone went on with release 1.0. It ended
``SIGNOFF FAIL`` with 27 checks passed. ``record`` failed because this run
did not write the record (the clone's own run does). ``electrical`` failed on
one net:

.. code-block:: text

   fail slew/func/FF: 13 pins over; worst _075204_/A2 0.3264 ns (at most 0.32), _108577_/A1 0.3263 ns (at most 0.32)

All 13 pins are loads of ``net3550``, which a placement buffer
(``place3550``, BUFx24 in SLVT after the ECO stage's slew swap) drives to 78
loads. The flow's own ECO report showed the same 13 pins, so the flow saw the
miss and had no step to repair it: its ECO stage only swaps flavours, and the
driver was already the largest SLVT buffer. The grade's ECO stage therefore
got a step of its own (commit ``93e9ba6``, ``flow/penpont_mkr_1200/eco.tcl``):
a net over the slew limit gets a second buffer for the far half of its loads,
and only the changed nets are routed again.

Everything else passed: setup +13.7 ps (func, SS), hold +6.8 ps (FF), IR
drop 2.65%, power 63.9 mW, DRC with no judged marker in the default draw,
bench 19 of 19, gatesim 24 of 24, mutants 100% of both draws, rtl 7 of 7
without the FFT delay lines under ``[[retimed]]``, goals 7 of 7 (frame period
255.9 cycles, trigger latency 295 cycles, die area 24,361 um2, aspect
1.500). The worst paths are in ``runs/g05_worst_paths.txt``.

The project's own scripts on g05's database:

=================================== ==================================================
script                              result
=================================== ==================================================
clock report, SS, TT, FF            10 of 10 at each corner
                                    (``runs/g05_clock_report.txt``)
trunk rule (``ndr_report.py``)      5 trunk nets and 21 delay chains, 193 um under the
                                    rule, 385 um of extra track length
                                    (``runs/g05_ndr_report.txt``)
SLVT share (``cell_share.tcl``)     113 of 66,841 cells (0.2%), utilization 60.5%
floorplan check                     26 passed: 54.5% at the start, 191.16 x 127.44 um,
                                    315 pins in release 1.0's order
power ratio                         4.08% (1.677 against 41.095 mW, TT)
scan shift                          8 of 8 chains, no mismatch
=================================== ==================================================

The trunk rule lowered the branch delays. At SS the gates are reached at
31.6, 85.0, 90.8 and 91.0 ps (root, A, F, T) against 31.5, 85.3, 93.7 and
98.3 ps in release 1.0 (r12), with the same placement of gates and branch
buffers. Gate T's branch, 77 um on M6, gained 7.3 ps, and gate F's, 61 um on
M4, 2.9 ps. The rule takes two neighbouring tracks beside each of its wires
on M4 to M6, 385 um of track length in all, against 329,000 um of signal
wiring.

Release 1.0 was rebuilt in the same clone as run r15 (``make views``, 12
threads). Its final database, netlist and DEF have the same md5 as r14's.
Its SPEF differs only in the ``*DATE`` line, and its GDS only in the dates of
the library and cell records (``scripts/gds_digest.py``, which gives another
digest for release 1.1's GDS):

============== ================================ ================================
file           r14                              r15
============== ================================ ================================
6_final.odb    dea0d021a22990982682c762660ecdcd dea0d021a22990982682c762660ecdcd
6_final.v      a2f043f97e7185b5ee32c5d09cc35eb3 a2f043f97e7185b5ee32c5d09cc35eb3
6_final.def    d0160eb3381b9205cb0511145e9bc590 d0160eb3381b9205cb0511145e9bc590
SPEF, undated  35c2015d332d3c0c602dd8084a0f9be2 35c2015d332d3c0c602dd8084a0f9be2
GDS, undated   90a1ab1ab6172bcc10c4c02416adf3cb 90a1ab1ab6172bcc10c4c02416adf3cb
============== ================================ ================================

The clone's top-level make was held (stopped) after it had built the grade,
while a second make in the same clone built release 1.0's stages, so that
release 1.0's tree stage could run beside the grade's routing. No two routers
ran at once, because each takes about 24 GB.
