g08, make signoff of all three releases in a fresh clone
========================================================

``git clone`` of the repository at ``4a2a8f6`` into an empty folder, with
no build folder, then ``make -k signoff THREADS=12``. The grade's stages up
to the route are g05's byte for byte (``1_synth.v`` ``137890ff...``,
``4_cts.odb`` ``cc562a89...``, ``5_route.odb`` ``de717ba1...``). Its ECO
stage stopped in the placement check that the stage had just gained
(``DPL-0033``): the new buffer stood over ``u_fft.stage6_delayed_im[20]``,
as in g06 and g07 (see g07). ``-k`` let make build release 1.0 and release
1.1, and the sign-off phase did not run. The stage then got a placement of
its own (commit ``0c56057``: the free place nearest the loads' centre with
two free sites on either side, checked before routing); a trial of that
stage up to its placement check on g05's routed database placed the buffer
0.54 um from its target and passed the check. The clone was pulled to
``3631be7`` (which changes the grade's ECO file and documents only) and
``make signoff THREADS=12`` run again: it rebuilt the grade's ECO, final
and views stages and ran ``scripts/signoff.sh``.

Stage times at 12 threads: grade synthesis 50 s, floorplan 47, placement
220, tree 244, route 1797, ECO 730, final 70, views 92; release 1.0 53, 52,
242, 258, 1415, 164, 77, 96; release 1.1 synthesis 45, change 24, route 843,
final 74, views 102. No two routers ran at once.

The grade's ECO stage (``5_eco.log``):

.. code-block:: text

   eco: 1 nets over the slew limit
   eco: net3550 split, 39 of 78 loads behind slew_split8173 at 61.25 64.19
   eco: slew_split8173 placed at 60.966 63.99 MX, 0.54 um from its target
   eco: 3 nets routed again
   eco: 55 nets' non-default rules off for the route
   [INFO DRT-0199]   Number of violations = 42.     (pass 0)
   [INFO DRT-0199]   Number of violations = 0.      (pass 1)

``scripts/route_diff.py`` between ``5_route.odb`` and ``5_eco.odb``: 67,512
of 67,514 nets with the same wiring, 2 changed (``net3550``, ``net491``) and
one new (the buffer's net); no clock net changed
(``runs/g08_eco_route_diff.txt``). The rule report equals g05's.

``scripts/signoff.sh`` (the three sign-offs side by side at 6 threads each):

=========== ============================================= =========================================
release     sign-off                                      own scripts
=========== ============================================= =========================================
1.0         ``SIGNOFF PASS``, 29 passed (1162 s)          model, unit benches, reset simulation,
                                                          scan shift, clock report at SS, TT, FF,
                                                          SLVT share, power ratio: all pass
1.1         ``SIGNOFF PASS``, 30 passed (1191 s)          the same set for release 1.1: all pass
1.2 grade   ``SIGNOFF PASS``, 28 passed (1208 s),         reset simulation, scan shift (8 of 8
            ``--record`` wrote 16 figures                 chains), clock report at SS, TT, FF (10
                                                          of 10 each), SLVT 0.2%, power ratio
                                                          4.08%, floorplan check 26 of 26: all pass
=========== ============================================= =========================================

``29 passed, 0 failed``, exit 0. Before and after the ECO stage:

=============================== ================== =================
figure                          g05                g08
=============================== ================== =================
sign-off                        FAIL, 27 passed    PASS, 28 passed
worst slew at FF                326.4 ps (13 over) 316.6 ps (none)
setup, worst                    +13.7 ps           +13.8 ps
hold, worst (FF)                +6.8 ps            +6.8 ps
latest clk_rf leaf at SS        304.6 ps           304.7 ps
clk_rf skew at SS               50.2 ps            50.1 ps
placed cells                    66,841             66,842
SLVT cells                      113                114
IR drop (VSS)                   2.65%              2.65%
=============================== ================== =================

Releases 1.0 and 1.1 against r14 and e05 (md5; SPEF without its ``*DATE``
line, GDS by ``scripts/gds_digest.py``):

============== ================================ ================================
file           r14 (1.0)                        g08 (1.0)
============== ================================ ================================
6_final.odb    dea0d021a22990982682c762660ecdcd dea0d021a22990982682c762660ecdcd
6_final.v      a2f043f97e7185b5ee32c5d09cc35eb3 a2f043f97e7185b5ee32c5d09cc35eb3
6_final.def    d0160eb3381b9205cb0511145e9bc590 d0160eb3381b9205cb0511145e9bc590
SPEF, undated  35c2015d332d3c0c602dd8084a0f9be2 35c2015d332d3c0c602dd8084a0f9be2
GDS, undated   90a1ab1ab6172bcc10c4c02416adf3cb 90a1ab1ab6172bcc10c4c02416adf3cb
============== ================================ ================================

============== ================================ ================================
file           e05 (1.1)                        g08 (1.1)
============== ================================ ================================
6_final.v      85161db71fe97a4eab311fe90ddcaf13 85161db71fe97a4eab311fe90ddcaf13
6_final.def    65a7a7d2abd7dbff2d38db9d238e8a73 65a7a7d2abd7dbff2d38db9d238e8a73
SPEF, undated  eca75114c970eb7758dffb17de57e2b4 eca75114c970eb7758dffb17de57e2b4
GDS, undated   5fe23734ad442a4ddc1287b18475ef70 5fe23734ad442a4ddc1287b18475ef70
6_final.odb    425a410a4644d0a4d447e9673541fc08 6081b2ea6456228f38adcd8d04c1f0d4
============== ================================ ================================

Release 1.1's final database differs from e05's in the order of internal
records (187 bytes at equal size), as e06's and e07's did; g08's equals
e07's.

Then ``signoff run signoff/NAME.toml --release -j 5 --out
build/signoff_release/NAME`` for each configuration, side by side, from the
clone (where ``../shared/lock`` is compared; ``signoff/pending`` empty):

================== ========================================= ===============
configuration      verdict                                   mutants, all
                                                             and control
================== ========================================= ===============
penpont_mkr        ``SIGNOFF PASS``, 29 passed               90%, 95%
penpont_mkr_edge   ``SIGNOFF PASS``, 30 passed               90%, 95%
penpont_mkr_1200   ``SIGNOFF PASS``, 29 passed (record: 18   90%, 95%
                   of 18 against g08's row)
================== ========================================= ===============

The release runs count the design's bench alone, so mutants 6, 20, 26 and
103 survive there as in release 1.0's release runs; the sign-off runs of
``scripts/signoff.sh`` catch them with the probes (100%). Setup and hold in
the release runs equal the sign-off runs' (1.0 +18.5 and +6.4 ps, 1.1 +19.5
and +6.1 ps, the grade +13.8 and +6.8 ps).

``.ci/run`` on a fresh clone of ``d7083fe`` with an empty HOME and 8 threads
ended ``15 passed, 0 failed`` (exit 0) in about 18 minutes.
