====
Runs
====

Each run is named by its number. Timing is at SS with the functional-mode SDC
unless the row says otherwise; before the clock tree the clocks are ideal and
hold is not repaired, so hold figures of those stages are left out. Area is the
standard-cell area without macros.

==== ===================== ========== ========= ====== ========= ======== ======= ========= =======
run  stage reached         cells      clk_rf    clk_rf hold WNS  overflow DRC     area um2  record
                                      WNS ps    TNS ps ps
==== ===================== ========== ========= ====== ========= ======== ======= ========= =======
r01  synthesis             60,503     n/a       n/a    n/a       n/a      n/a     8,228     r01-r02
r02  global placement      61,805     -47.9     -310.8 n/a       n/a      n/a     9,052     r01-r02
r03  clock tree            70,246     -0.2      -0.2   -197.7    n/a      n/a     n/a       r03
r04  global placement      61,743 (1) -62.7     -218.9 n/a       n/a      n/a     7,980 (1) r04
r05  global placement      61,890 (1) -11.4     -90.7  n/a       n/a      n/a     7,998 (1) r05
r06  clock tree            61,890 (1) -13.2     -17.7  9.3       n/a      n/a     n/a       r06
r07  global route, repair  70,572     -0.001    n/a    10.0      not read n/a     n/a       r07
r08  detailed route, final 70,572     +22.2 (2) n/a    0.95 (2)  n/a      0       n/a       r08
r09  detailed route, final 69,889     +19.5 (3) n/a    -0.54 (3) none     116 (4) 9,880     r09
r09e ECO on r09 routing    69,889     see r09e  n/a    see r09e  n/a      n/a     9,880     r09e
r10  detailed route, ECO   67,586     +18.0 (3) n/a    +5.85 (3) none     116 (4) 9,566     r10
r10c clock groups of r10   67,586     n/a       n/a    n/a       n/a      n/a     9,566     r10c
r10g GDS of r10 again      67,586     n/a       n/a    n/a       n/a      0 (5)   9,566     r10g
r11  clock tree, new trunk 67,048     +0.45 (6) n/a    +10.0 (6) n/a      n/a     n/a       r11
r11b clock tree, reviewed  67,048     +0.45 (6) n/a    +10.0 (6) n/a      n/a     n/a       r11
r12  clean checkout, all   67,491     +18.5 (3) n/a    +6.4 (3)  none     0 (7)   9,541     r12
r13  1.0 rebuilt, new host 67,491     +18.5 (3) n/a    +6.4 (3)  none     0       9,541     r13
e01  1.1 ECO on r13        68,000     +19.7 (3) n/a    +4.8 (3)  none     76 (8)  9,590     e01
e04  1.1 ECO, new routing  68,328     +19.5 (3) n/a    +6.1 (3)  none     0 (9)   9,619     e04
r14  1.0, fresh clone      67,491     +18.5 (3) n/a    +6.4 (3)  none     0       9,541     r14-e05
e05  1.1, fresh clone      68,328     +19.5 (3) n/a    +6.1 (3)  none     0       9,619     r14-e05
g00  e05 timed at 833 ps   68,328     -84.9     -21681 n/a       n/a      n/a     9,619     g00-g03
g01  1200 placement, ABC   65,623     -130.2    -13440 n/a       n/a      n/a     8,153 (1) g00-g03
g02  1200 placement, LVT   62,942     +12.6     0      n/a       n/a      n/a     8,151 (1) g00-g03
g03  1200 placement, L+SL  62,677     -13.9     -15.9  n/a       n/a      n/a     8,132 (1) g00-g03
g04  1200 detailed route   66,839     +5.0 (10) 0      +10 (10)  n/a      28 (11) n/a       g04
g05  1200, fresh clone     66,841     +13.7 (3) n/a    +6.8 (3)  none     0 (12)  9,514     g05
r15  1.0, fresh clone      67,491     n/a       n/a    n/a       none     n/a     9,541     g05
e07  1.1, fresh clone      68,328     n/a       n/a    n/a       none     n/a     9,619     g06
g06  1200 ECO slew split   n/a        n/a       n/a    n/a       n/a      91 (11) n/a       g06
g07  1200 ECO, pin's net   n/a        n/a       n/a    n/a       n/a      0 (13)  n/a       g07
g08  1200, fresh clone     66,842     +13.8 (3) n/a    +6.8 (3)  none     0 (12)  9,514     g08
g08d DRC draws on g08      66,842     n/a       n/a    n/a       n/a      0 (14)  9,514     g08-drc
w01  wide, tree stage      62,131 (1) -31.8     -262.4 n/a       n/a      n/a     8,153 (1) w01-w06
w02  wide, BUFx24 branch   62,131 (1) -40.6     -264.4 n/a       n/a      n/a     8,153 (1) w01-w06
w03a w02 with BUFx16f      62,131 (1) -40.6     -264.4 n/a       n/a      n/a     8,153 (1) w01-w06
w03b wide, gate T west     62,131 (1) n/a       n/a    n/a       n/a      n/a     8,153 (1) w01-w06
w04  w02 with BUFx8 splits 62,131 (1) -40.6     -264.4 n/a       n/a      n/a     8,153 (1) w01-w06
w05  wide, plan as written 62,131 (1) -36.6     -262.2 n/a       n/a      n/a     8,153 (1) w01-w06
w06  FFT macros under M7   62,131 (1) n/a       n/a    n/a       n/a      n/a     8,153 (1) w01-w06
w07  wide, fresh clone     67,590     +21.9 (3) n/a    +7.0 (3)  none     0 (12)  9,565     w07
w08  all four, new machine 67,590     +21.9 (3) n/a    +7.0 (3)  none     0 (12)  9,565     w08
f01  1.4 laid out, all five 66,564     +19.7 (3) n/a    +6.2 (3)  none     0 (12)  9,346     f01
t01  1.5 laid out          67,844     +22.4 (3) n/a    +1.2 (3)  none     0 (12)  9,637     t01
j01  1.6 laid out          68,053     +8.6 (3)  n/a    +5.4 (3)  none     0 (12)  9,648     j01
==== ===================== ========== ========= ====== ========= ======== ======= ========= =======

(1) cells and area at synthesis. (2) the flow's report with extracted parasitics, not sign-off.
(3) sign-off, worst over modes and corners. (4) M4.S.2 markers on the 52 of 260 windows that the DRC deck sampled.
(5) judged markers in each of three draws of 52 windows (default, ``--seed 2``, ``--seed 3``).
(6) the flow's repair result at the tree stage, with the setup and hold margins, placement estimate.
(7) judged markers in the default draw of the r12 sign-off, and in ``--seed 2`` and ``--seed 3`` run on r12's GDS afterwards with ``--only drc``.
(8) judged markers (M2.S.6 and M3.S.6 corner-to-corner spacing) in the default draw of the e01 sign-off; release 1.1 rows give the ECO's placed cells.
(9) judged markers in the default draw of the e04 sign-off, and in ``--seed 2`` and ``--seed 3`` run on e04's GDS afterwards with ``--only drc``.
(10) the flow's repair result at global route, with its setup margin of 5 ps and hold margin of 10 ps.
(11) router markers in the pass in which the run was stopped.
(12) judged markers in the default draw of the sign-off.
(13) router markers at the end of the ECO's detailed route.
(14) judged markers in ``--seed 2`` and ``--seed 3`` run on g08's GDS with ``--only drc``.

Releases
========

The repository holds no tags, so each release is named by its commit.

======= =========== ===== =========== ===================================== ======================================
release commit      run   run's       what                                  verdict
                          commit
======= =========== ===== =========== ===================================== ======================================
1.0     ``45ca5cb`` r12   ``4880dc1`` ``make signoff`` in a clean checkout  ``SIGNOFF PASS``, 28 passed; release
                                                                            run 29 passed
1.0     ``45ca5cb`` r14   ``0fc9dc3`` ``make signoff`` in a fresh clone,    ``SIGNOFF PASS``, 29 passed; release
                                      a rebuild equal to r13                run 29 passed
1.1     ``e05e663`` e05   ``0fc9dc3`` the same ``make signoff`` as r14      ``SIGNOFF PASS``, 29 passed; release
                                                                            run 30 passed
1.1     ``e05e663`` e06   ``f545b06`` the route stage again, and the        ``SIGNOFF PASS``, 30 passed
                                      sign-off
1.2     ``3631be7`` g08   ``3631be7`` ``make signoff`` in a fresh clone     ``SIGNOFF PASS``, 28 passed; release
                                      (all three releases)                  run 29 passed
1.3     ``6682ba0`` w07   ``6682ba0`` ``make signoff`` in a fresh clone     ``SIGNOFF PASS``, 28 passed; release
                                      (all four designs)                    run 29 passed
1.3     ``6682ba0`` w08   ``d7a0946`` ``make signoff`` in a fresh clone     ``SIGNOFF PASS``, 29 passed; release
                                      on a new machine, the derivative      run 29 passed; releases 1.0 to 1.2
                                      at 12 threads throughout              again 29, 30 and 29
1.4     ``91d8aa0`` f01   ``91d8aa0`` the layout at ``247a306``, the        ``SIGNOFF PASS``, release run 30 passed
                                      release run at ``91d8aa0``
1.5     ``6ed97bc`` t01   ``6ed97bc`` the layout and its first sign-off;    ``SIGNOFF PASS``, 29 passed; release
                                      the release run at ``c2f8e84``        run 30 passed
1.6     ``4442bbb`` j01   ``4442bbb`` the layout and its first sign-off;    ``SIGNOFF PASS``, 29 passed; release
                                      the release run at ``cb92158``        run 30 passed
======= =========== ===== =========== ===================================== ======================================

Release 1.0's RTL, constraints and flow at ``45ca5cb`` are those of
``4880dc1``. The commits between add records, documents, pictures and the
scripts that draw them, and empty ``signoff/pending``. At ``e05e663``
release 1.0's stage scripts, constraints and RTL are still those of
``45ca5cb``, and so are the Makefile's release 1.0 rules, apart from
deleting the target of a failing recipe. The commits after ``f545b06`` up to
``e05e663`` change ``README.md`` and this file only. r14's final database is
r13's byte for byte, so every release 1.0 figure is r12's, and e05's is
e04's, so release 1.1's figures are e04's (``r14-e05.rst`` and ``e06.rst``).

Records
=======

Each run's record is a file of its own in this folder. The record column of
the runs table gives the file name without ``.rst``.

- ``r01-r02.rst``: first synthesis and trial placement
- ``r03.rst``: first clock tree
- ``r04.rst``: synthesis with the trigger fix and placement
- ``r05.rst``: split frame start sum and bus ports
- ``r06.rst``: clock tree with the trunk built first
- ``r07.rst``: global route and repair
- ``r08.rst``: detailed route, final database and GDS
- ``r08-signoff.rst``: sign-off groups on the routed block
- ``r09.rst``: the complete sign-off run
- ``r09e.rst``: threshold-flavour ECO on the r09 routing
- ``r10.rst``: macro grid, clock repair in the tree stage and flavour ECO
- ``r10c.rst``: where the clk_rf arrivals of r10 come from
- ``r11.rst``: the star trunk and the leaf balance at the tree stage
- ``r10g.rst``: the memories streamed as empty cells
- ``r12.rst``: ``make signoff`` from a clean checkout
- ``r12-release.rst``: ``signoff run --release``
- ``r13.rst``: release 1.0 rebuilt from its own files
- ``e01.rst``: first ECO run of release 1.1
- ``r13-release.rst``: ``signoff run --release`` for release 1.0
- ``e02.rst``: second ECO run, in the clean checkout (stopped)
- ``e03.rst``: third ECO run, in the working build (stopped)
- ``e04.rst``: fourth ECO run: the router on the change's database
- ``r14-e05.rst``: ``make signoff`` from a fresh clone, and the release runs
- ``e06.rst``: the route stage after the routing review
- ``rtl-pairing.rst``: rtl pairing of the FFT delay lines
- ``g00-g03.rst``: the 1200 grade's starting point
- ``g04.rst``: the grade's first full run (stopped in detailed routing)
- ``g05.rst``: the grade in a fresh clone
- ``g06.rst``: the grade's slew repair in the ECO stage
- ``g07.rst``: the ECO route with the stopped pin's net routed afresh
- ``g08.rst``: make signoff of all three releases in a fresh clone
- ``g08-drc.rst``: two more DRC draws on the 1200 grade's GDS
- ``w01-w06.rst``: the wide derivative's floorplan and tree-stage trials
- ``w07.rst``: every release and the wide derivative from a fresh clone
- ``w08.rst``: the same on a new machine, the derivative at 12 threads
- ``f01.rst``: release 1.4 laid out, every release rebuilt, the power ratio with events in the idle window
- ``t01.rst``: release 1.5 laid out and signed off
- ``j01.rst``: release 1.6 laid out and signed off
- ``p01_eco_pin_access.rst``: the 1200 grade's ECO route stopping on a pin
