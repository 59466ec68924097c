w07, every release and the wide derivative from a fresh clone
=============================================================

``git clone`` of the repository into an empty folder, with the lock's folder
beside it, at ``701cf81``. The releases were built there first with ``make -k
grade views edge THREADS=12``. Release 1.0 and 1.1 completed; the 1200 grade's
route was ended by the kernel's out-of-memory killer (``Error 137``) while
other routes shared the machine, and that target was deleted by make. The
clone was pulled to ``349e4c0`` and built the derivative with ``make wide``
(synthesis to tree stage at 3 threads; the route stage was stopped and begun
again at 8 threads), then ``make grade THREADS=12`` rebuilt the grade from its
route stage. Routes of different builds were paused with SIGSTOP while
another route needed the memory; a pause does not change a result. Last the
clone was pulled to ``6682ba0``, which changes no stage input, and ``make
signoff THREADS=12`` found every stage built and ran ``scripts/signoff.sh``.

Stage times of the derivative::

  synth 72 s, 3 threads
  floorplan 67 s, 3 threads
  place 349 s, 3 threads
  cts 378 s, 3 threads
  route 2726 s, 8 threads
  eco 1417 s, 8 threads
  final 99 s, 8 threads
  views 123 s, 8 threads

The derivative
--------------

Its floorplan, placement and tree stage gave trial w06's figures to the tenth
of a picosecond (``w01-w06.rst``). The global route stage's repair met setup
with its 5 ps margin (+5.06 ps, 84 buffers, 252 cells resized of which 228 by
flavour) and inserted 149 hold buffers. The detailed route converged::

  [INFO DRT-0199]   Number of violations = 14723.
  [INFO DRT-0199]   Number of violations = 1594.
  [INFO DRT-0199]   Number of violations = 931.
  [INFO DRT-0199]   Number of violations = 30.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage swapped 55 cells one flavour slower for hold, then split the
test_mode buffer's net::

  u_clocking.u_gate_root.u_icg/SE       320.00  352.76  -32.76 (VIOLATED)
  eco: 1 nets over the slew or capacitance limit
  eco: test_mode_buffered6319 split, 3 of 5 loads behind slew_split9778, 1.566 um from their centre

and its route went from 33 markers to none in two passes, with no DRT-1231.
The route diff (``w07_eco_route_diff.txt``) finds two nets with new wiring
and none of the 568 clock nets changed.

The clock report at SS, TT and FF (``w07_clock_report.txt``) passed 10 of 10
at each corner:

====================== ============ ============ ============
figure, ps             SS           TT           FF
====================== ============ ============ ============
gate root              31.0         21.0         15.8
gate A                 84.4         59.4         46.1
gate F                 91.8         66.4         53.0
gate T                 92.9         67.5         54.1
latest clk_rf leaf     295.4        219.3        176.9
clk_rf skew            48.5         37.0         32.8
clk_acq, clk_dig skew  19.3, 17.6   14.8, 13.7   12.5, 12.0
clk_mem, pclk skew     27.8, 9.8    25.2, 7.6    24.2, 6.5
====================== ============ ============ ============

Gate T came 9.3 ps under its tree-stage figure of 102.2 ps, about what the
trunk rule had saved on the 1200 grade.

Sign-off
--------

``make signoff THREADS=12`` ran ``scripts/signoff.sh``, which signs the four
designs off side by side at 3 threads each and then runs every own script::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  40 passed, 0 failed

The derivative's run wrote its row to ``runs/signoff.csv`` (``--record``),
so its record check had no row to compare yet and stood not applicable. An
earlier sign-off of the same database without ``--record`` had failed only
that check. The derivative's own scripts: clock report 10 of 10 at each
corner, scan shift 8 of 8 chains, four-state reset simulation, SLVT 1.6%
(1,049 of 67,590 cells), utilization 60.0%, power ratio 4.39% (1.560 against
35.504 mW, TT), floorplan check 27 of 27, trunk rule report
(``w07_ndr_report.txt``) and cross-block paths, all passing. Its figures are
in the derivative's section Results (``doc/wide.rst``), the worst paths in
``w07_worst_paths.txt``.

Released databases
------------------

md5 of the clone's files; SPEF without its ``*DATE`` line, GDS by
``scripts/gds_digest.py``. Each equals the release's own run (r14's and e05's
from ``g08.rst``; g08's 1200 grade from its build folder, read again), but
release 1.1's database, which equals g08's rebuild and differs from e05's in
187 bytes of record order, as e06's, e07's and g08's did:

=============== ================================ ================================ ================================
file            1.0 (r14)                        1.1 (e05)                        1.2 (g08)
=============== ================================ ================================ ================================
6_final.odb     dea0d021a22990982682c762660ecdcd 6081b2ea6456228f38adcd8d04c1f0d4 63b8bfa7417a05159fa5459302786169
6_final.v       a2f043f97e7185b5ee32c5d09cc35eb3 85161db71fe97a4eab311fe90ddcaf13 980c275343aab20163156d9083a62cb0
6_final.def     d0160eb3381b9205cb0511145e9bc590 65a7a7d2abd7dbff2d38db9d238e8a73 7d9027ac100396dadb0b622608a10531
SPEF, undated   35c2015d332d3c0c602dd8084a0f9be2 eca75114c970eb7758dffb17de57e2b4 2acc60d577de8c5431e2967d50d38f56
GDS, undated    90a1ab1ab6172bcc10c4c02416adf3cb 5fe23734ad442a4ddc1287b18475ef70 e94672b81ae02f428e1eb17ba14a7800
=============== ================================ ================================ ================================

Release runs
------------

From the clone, where the lock is compared, each at 2 threads with an output
folder of its own (``signoff run signoff/NAME.toml --release -j 2 --out
build/signoff_release/NAME``)::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's record check passed 18 of 18 against its new row. Its
mutants check counts the design's own bench alone there and passed with the
survivors of release 1.0 (6, 20, 26 and the control mutant 103).

The derivative's GDS (md5 ``0d4056a5b7adff66c68f7257c611ff3c``) had two more
DRC draws, each at 2 threads with ``--only drc --seed 2`` and ``--seed 3``.
The deck ran on 56 of the die's 276 windows in each draw and judged no
marker (18,344 and 18,787 markers in 15 rules that stock blocks break too).
With the sign-off's default draw (17,642 such markers) that makes three
draws with no judged marker. Windows that no draw picked were not checked.


