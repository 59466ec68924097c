f01, release 1.4 laid out and every release rebuilt
==================================================

The machine had been replaced and its build folder was empty. f01 built all
five layouts in the working checkout at ``247a306``: release 1.4 (the wide
derivative's flow on release 1.1's sources with ``eco/repairs/`` applied),
releases 1.0 and 1.1, the 1200 grade and the wide derivative. Every stage ran
at 12 threads. The four flows ran side by side up to the tree stage, each
bound to three or four cores with ``taskset``, and the detailed routes ran
one at a time under a lock, since one takes 19 to 24 GB. The order of the
routes was release 1.2, 1.4, 1.0, 1.3 and 1.1. The 1200 grade's ECO stage,
which routes in full, ran beside release 1.4's route and brought the machine
to 45 of 47 GB, so the wide derivative's ECO stage held the route lock too.
A pause or a lock does not change a result.

Stage times, 12 threads each::

  release 1.4  synth 75 s, floorplan 65, place 402, cts 426, route 2436, eco 234, final 103, views 159
  1200 grade   synth 72 s, floorplan 65, place 387, cts 384, route 2359, eco 1501, final 126, views 177
  release 1.0  synth 76 s, floorplan 66, place 401, cts 380, route 2457, eco 281, final 147, views 239
  derivative   synth 68 s, floorplan 73, place 398, cts 416, route 2643, eco 1497, final 119, views 183
  release 1.1  synth 99 s, change 42, route 1321, final 91, views 123

Release 1.4
-----------

Synthesis gave 61,750 cells (the sign-off's count). The floorplan asked for
53.8% and got release 1.3's 397 rows, 223.02 x 111.51 um. The tree stage
inserted 2,974 hold buffers and the global route stage's repair 66 buffers,
155 resized cells (139 by flavour) and 117 hold buffers, as the wide
derivative's stages do. The detailed route converged::

  [INFO DRT-0199]   Number of violations = 15193.
  [INFO DRT-0199]   Number of violations = 1632.
  [INFO DRT-0199]   Number of violations = 919.
  [INFO DRT-0199]   Number of violations = 24.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage found no setup miss and no slew or capacitance miss, and
swapped 57 cells one flavour slower for hold. No net was routed again::

  eco: round 0, 242 hold paths under 5.0 ps, or 15.0 ps from an input, 57 cells one flavour slower
  eco: round 1, 78 hold paths under 5.0 ps, or 15.0 ps from an input, 0 cells one flavour slower
  eco: 0 nets over the slew or capacitance limit
  route diff: 0 nets with changed wiring (0 of them without wiring now)
  route diff: 632 clock nets, 0 of them with changed or new wiring

Files (SPEF without its ``*DATE`` line, GDS by ``scripts/gds_digest.py``)::

  6_final.odb     774bc3061d332da3c9a5b064d9889839
  6_final.v       cb13a07ef7eea4dedfac0a85c476bf9a
  6_final.def     7cce435342fe45b43b73a7a73a0d86e7
  SPEF, undated   8bcbb9d4b8f321f3f83e2fc7e51e0c21
  GDS, undated    74a035dfbe8e48da61fc719415e48bc1

The pictures ``doc/images/penpont_mkr_wide_fix_units.png`` and
``penpont_mkr_wide_fix_congestion.png`` were drawn from this database. The
routed usage peaks at 60% (M4), with no tile over 80%.

Sign-off of release 1.4
-----------------------

The first full run (``signoff run signoff/penpont_mkr_wide_fix.toml
--record -j 3``, at ``6c9edcf``) wrote the release's 16 figures to
``runs/signoff.csv`` and failed only the rtl check::

  SIGNOFF FAIL penpont_mkr_wide_fix (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record
  FAIL  rtl          4 of 6 items passed, 4068 s
          fail registers: 910 of 10227 registers' next states differ from the RTL: u_align.slot_open, acq_evt_ready, ...
          note: 623 registers of the RTL have no partner: u_record.res_triples_held[8], ...
          note: 554 registers of the final netlist have no partner: u_align.field_late[0][0], ...

474 of the 554 netlist registers without a partner are the FFT's fourth
and fifth delay lines. Synthesis packed them into words of 96 bits (seven of
96 and one of 48 for ``u_delay4``), where releases 1.0 and 1.2 have words of
384 and 336 bits, so the RTL read as written paired none of them. The FFT's
RTL is release 1.1's, so the different packing comes from synthesis of the
whole design. Three ``--only rtl -j 2`` runs side by side, each with an
output folder of its own:

============================================== =====================================
configuration                                  rtl
============================================== =====================================
release 1.4 with the delay lines retimed       PASS 7 of 7, 444 s; 5 of 33,243 points
                                               on random cycles
the same and the alignment unit's slot and     PASS 7 of 7, 422 s
late flags retimed too
``signoff/penpont_mkr_1200.toml`` on f01's     PASS 7 of 7, 545 s; 5 of 33,013 points
1200 grade                                     on random cycles
============================================== =====================================

The five points on random cycles are the CORDIC queue bits in each. The
probe configurations were copies written beside the checkout and deleted
afterwards. ``91d8aa0`` adds the first entry to
``signoff/penpont_mkr_wide_fix.toml``, as release 1.1's configuration has it.

The release run (``--release -j 4``, at ``91d8aa0``, from the working
checkout, where the lock is compared)::

  PASS  rtl          7 of 7 items passed, 2597 s
          note: not a full proof: 5 of 33243 compare points rest on 20000 random cycles (u_trace.u_cordic.queue[0][100], ...)
  PASS  mutants      2 of 2 items passed, 2758 s
  PASS  faults       4 of 4 items passed, 212 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS penpont_mkr_wide_fix: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its mutants check counts the bench alone, 27 of 30 and 19 of 20, with the
survivors of release 1.0 (6, 20, 26 and the control mutant 103). Its lock
check found the locked files unchanged.

Figures of the first run, which the release run's record check compared
with: setup +19.7 ps (func SS), +239.0 (TT), +287.6 (FF), shift +3.50 ns
(SS); hold +6.2 ps (FF), +14.4 (TT), +13.9 (SS); worst slew 288.4 ps
(``u_clocking.u_gate_root.u_icg/SE``, SS; limit 320); worst capacitance
7.50 fF (FF); IR drop 2.07% on VDD and 2.06% on VSS at
``u_fft.u_twiddle0``; DRC 0 judged markers (17,779 stock markers on 56 of
276 windows); workload power 61.8 mW (47.2 memories); bench 19 of 19 and
gatesim 24 of 24; coverage 99.6% of lines and 99.4% of branches; mutants
30 of 30 and 20 of 20 with the probes (90% and 95% by the bench alone);
faults 4 of 4, each caught by the bench::

  cnt_frames_launched_only: caught by bench:run/test=reset_each,seed=3: CNT_FRAMES after rst_mem_n across records (134) reads 0000000f, expected 00000011
  reissue_decided_again: caught by bench:run/test=tables,seed=6: watchdog expired
  reset_window_held: caught by bench:run/test=tables,seed=6: watchdog expired
  no_tag_skip: caught by bench:run/test=edge,seed=12: first stream after 2^16 unread frames, segment 13 frame 0 record mismatch

Power ratio with events in the idle window
------------------------------------------

``scripts/power_ratio.sh`` on each final netlist and SPEF, with the idle
case of ``247a306`` (1,000 analog and 800 digital events), TT::

  layout        idle mW   full mW   ratio   events in the idle window, analog and digital
  release 1.0   1.594     35.643    4.47%   397 (206.0 per us), 323 (167.6 per us)
  release 1.1   1.597     35.678    4.48%   397, 323
  release 1.2   1.700     41.089    4.14%   359 (210.4 per us), 301 (176.4 per us), at 833.3 ps
  release 1.3   1.581     35.504    4.45%   397, 323
  release 1.4   1.536     35.419    4.34%   397, 323

The runs' output is in ``f01_power_ratio.txt``.

Each window held events on both links to its end. The workload windows gave
the same full-load figures as r12, e04, g08 and w07. The idle figures rose
by 1.3 to 1.4% against those runs, whose windows held no event.

Own scripts
-----------

Release 1.4's own scripts, each run alone on its final database: the clock
report passed 10 of 10 at SS, TT and FF (``f01_clock_report.txt``; gates
root, A, F and T at 30.9, 85.7, 91.1 and 93.4 ps at SS; latest leaf 299.4,
222.6 and 181.1 ps; clk_rf skew 45.7, 36.0 and 31.6 ps; at SS acq 17.6, dig
6.4, mem 43.3 and pclk 6.1 ps); SLVT 1.4% (946 of 66,564 cells); the trunk
rule report (``f01_ndr_report.txt``: 5 trunk nets and 22 delay chains, 221
um under the rule, 418 um of extra track); the cross-block paths, all
positive, the smallest the FFT output to the trace unit at +23.2 ps; scan
shift 8 of 8 chains with 0 mismatches; the four-state reset simulation 28
passed.

``make signoff THREADS=15`` (at ``aa9ca72``, stage inputs as at
``247a306``) then found every stage built and ran ``scripts/signoff.sh``,
the five designs side by side at 3 threads each, beside release 1.4's
release run at 4 threads and the power ratio of release 1.1::

  SIGNOFF PASS penpont_mkr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr-edge: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS penpont_mkr_wide_fix: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  scripts/signoff.sh: line 12: 28605 Killed                  "$@"
  == sign-off of the wide derivative, every group in both modes: FAIL, 223 s
  51 passed, 1 failed

The wide derivative's sign-off was ended by the kernel's out-of-memory
killer 223 s in (``Out of memory: Killed process 28605 (python3)``, 6.4 GB
resident), with the machine full of the other runs. Its checks up to then
had passed (lock, placement, size, structure, grid, design, crossings). Every
own script of the five passed, with release 1.4's figures above and the
power ratios of the table above to the last digit. The derivative's
sign-off was started again at 2 threads with its own output folder, once the
other sign-offs had ended their large steps (a first restart was stopped by
the same killer, as intended, since it ran with a raised out-of-memory
score)::

  SIGNOFF PASS penpont_mkr_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 18 of 18 against w07's row.

Released databases
------------------

md5 of f01's files, SPEF without its ``*DATE`` line, GDS by
``scripts/gds_digest.py``. Each equals w08's (``w08.rst``), and so r14's,
e05's (but release 1.1's database, with its 187 bytes of record order) and
g08's:

=============== ================================ ================================ ================================ ================================
file            1.0 (r14)                        1.1 (e05)                        1.2 (g08)                        1.3 (w08)
=============== ================================ ================================ ================================ ================================
6_final.odb     dea0d021a22990982682c762660ecdcd 6081b2ea6456228f38adcd8d04c1f0d4 63b8bfa7417a05159fa5459302786169 c8d90e984db502d4e5b186644d824d20
6_final.v       a2f043f97e7185b5ee32c5d09cc35eb3 85161db71fe97a4eab311fe90ddcaf13 980c275343aab20163156d9083a62cb0 e1de63a8d0816f69828cd4d8af5b4466
6_final.def     d0160eb3381b9205cb0511145e9bc590 65a7a7d2abd7dbff2d38db9d238e8a73 7d9027ac100396dadb0b622608a10531 5905b4d6a9a3370cb528e947fb7e5b29
SPEF, undated   35c2015d332d3c0c602dd8084a0f9be2 eca75114c970eb7758dffb17de57e2b4 2acc60d577de8c5431e2967d50d38f56 5ee65bbb14303bf93d9d0050a7b4e108
GDS, undated    90a1ab1ab6172bcc10c4c02416adf3cb 5fe23734ad442a4ddc1287b18475ef70 e94672b81ae02f428e1eb17ba14a7800 99b3045dbab287adf3b5f0d9f61fd91d
=============== ================================ ================================ ================================ ================================

CI
--

``.ci/run`` on a fresh clone of ``d2ce102`` with an empty HOME, at nice 10
beside release 1.2's detailed route: 25 passed, 0 failed, 1,993 s.

Not run
-------

Release 1.4 had one DRC draw, the sign-off's default. No idle rate but the
bench's highest was run.
