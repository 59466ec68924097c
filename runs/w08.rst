w08, every release and the wide derivative again, on a new machine
================================================================

The machine that ran w07 was replaced. w08 repeats ``make signoff`` on the new
one: ``git clone`` of the repository into an empty folder, with the lock's
folder beside it, at ``5a7d864``, and ``make signoff THREADS=12``. Unlike w07,
every stage of the wide derivative ran at 12 threads, as a plain ``make
signoff THREADS=12`` builds it.

What differed from one uninterrupted make:

* Release 1.0's synthesis, floorplan, placement and tree stage ran in a
  second make in the same clone (``make build/penpont_mkr/4_cts.odb
  THREADS=12``, bound to 3 cores with ``taskset``) while the first make built
  the derivative on the other 12 cores. The first make then found them built
  and went on from release 1.0's route stage.
* Release 1.1's route stage (``flow/lib/change_route.tcl``) was ended by the
  kernel's out-of-memory killer (``Error 137``, 24.2 GB resident), because
  three release runs had been started beside it. One of them (release 1.0's)
  was stopped, and ``make signoff THREADS=12`` was started again. It rebuilt
  that stage from its start and went on.
* Before the sign-off phase the clone was pulled to ``d7a0946``, which
  changes only ``scripts/signoff.sh``: the derivative's sign-off there no
  longer writes its row with ``--record`` but compares with w07's row, as
  releases 1.0 to 1.2 compare with theirs. No stage input changed.

Stage times, 12 threads each::

  1200 grade   synth 71 s, floorplan 56, place 336, cts 369, route 2379, eco 898, final 82, views 110
  derivative   synth 54 s, floorplan 50, place 246, cts 307, route 1526, eco 991, final 91, views 126
  release 1.0  synth 55 s, floorplan 56, place 314, cts 323 (3 cores), route 1724, eco 183, final 77, views 111
  release 1.1  synth 52 s, change 28, route 931 (second start), final 78, views 105

The derivative at 12 threads
----------------------------

The derivative's detailed route gave w07's marker counts pass for pass
(14723, 1594, 931, 30, 3, 3, 0). Its ECO stage made w07's decisions::

  eco: round 0, 184 hold paths under 5.0 ps, or 15.0 ps from an input, 55 cells one flavour slower
  eco: test_mode_buffered6319 split, 3 of 5 loads behind slew_split9778, 1.566 um from their centre
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 0.
  route diff: 1 nets with changed wiring (0 of them without wiring now)
  route diff: 1 new nets (1 of them routed), 0 nets gone
  route diff: 568 clock nets, 0 of them with changed or new wiring

w07 kept only the dated md5 of the derivative's GDS, so its database cannot be
compared by checksum. Its release run compares the figures instead: every one
of the 18 figures of w07's row in ``runs/signoff.csv`` came out equal (see
Release runs). The derivative's files from w08, for later runs (SPEF without
its ``*DATE`` line, GDS by ``scripts/gds_digest.py``)::

  6_final.odb     c8d90e984db502d4e5b186644d824d20
  6_final.v       e1de63a8d0816f69828cd4d8af5b4466
  6_final.def     5905b4d6a9a3370cb528e947fb7e5b29
  SPEF, undated   5ee65bbb14303bf93d9d0050a7b4e108
  GDS, undated    99b3045dbab287adf3b5f0d9f61fd91d

Released databases
------------------

Each file equals w07's (``w07.rst``) and so r14's, e05's and g08's, but
release 1.1's database, which differs from e05's in 187 bytes of record
order as in every rebuild since e06:

=============== ================================ ================================ ================================
file            1.0 (r14)                        1.1 (e05)                        1.2 (g08)
=============== ================================ ================================ ================================
6_final.odb     dea0d021a22990982682c762660ecdcd 6081b2ea6456228f38adcd8d04c1f0d4 63b8bfa7417a05159fa5459302786169
6_final.v       a2f043f97e7185b5ee32c5d09cc35eb3 85161db71fe97a4eab311fe90ddcaf13 980c275343aab20163156d9083a62cb0
6_final.def     d0160eb3381b9205cb0511145e9bc590 65a7a7d2abd7dbff2d38db9d238e8a73 7d9027ac100396dadb0b622608a10531
SPEF, undated   35c2015d332d3c0c602dd8084a0f9be2 eca75114c970eb7758dffb17de57e2b4 2acc60d577de8c5431e2967d50d38f56
GDS, undated    90a1ab1ab6172bcc10c4c02416adf3cb 5fe23734ad442a4ddc1287b18475ef70 e94672b81ae02f428e1eb17ba14a7800
=============== ================================ ================================ ================================

Sign-off
--------

``scripts/signoff.sh`` signed the four designs off side by side at 3 threads
each and ran every own script::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  40 passed, 0 failed

The lock check of each found 0 of 138 locked files missing or changed. The
derivative's record check passed 18 of 18 against w07's row. Its own scripts
gave w07's figures to the last digit: the clock report 10 of 10 at SS, TT and
FF (gates root, A, F and T at 31.0, 84.4, 91.8 and 92.9 ps at SS; latest leaf
295.4, 219.3 and 176.9 ps; clk_rf skew 48.5, 37.0 and 32.8 ps; at SS acq
19.3, dig 17.6, mem 27.8 and pclk 9.8 ps), SLVT 1.6% (1,049 of 67,590 cells),
idle-to-full ratio 4.39%, scan shift 8 of 8 chains, the four-state reset
simulation, the floorplan check 27 of 27, the trunk rule report and the
cross-block paths.

Release 1.0's group log (``build/signoff_logs/release_1_0.log``) was
overwritten in part: release 1.0's release run below had been started with
its output sent to a file of the same name. The group's count file, which
the sum above reads, and the sign-off's own ``report.json`` (verdict PASS)
were not touched.

Release runs
------------

From the clone, where the lock is compared, each with an output folder of its
own (``signoff run signoff/NAME.toml --release -j N --out
build/signoff_release/NAME``). The derivative's and the grade's ran at 2
threads beside the builds of releases 1.0 and 1.1. Release 1.0's was started
once its database was built, stopped to give release 1.1's route the memory,
and started again at 2 threads after that route. Release 1.1's ran at 6
threads after ``scripts/signoff.sh`` had ended. Verdicts, from each run's
``report.json`` (``release`` true)::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check passed against its release's row: 17 of 17 for releases
1.0 and 1.1, 18 of 18 for the grade (g08's row) and the derivative (w07's
row). The mutants check counted the design's own bench alone: 27 of 30 and
19 of 20 caught in each, the survivors of release 1.0.
