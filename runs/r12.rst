r12, ``make signoff`` from a clean checkout
===========================================

Run r12 is ``make signoff THREADS=12`` in a fresh clone of commit
``4880dc1`` with no build folder: synthesis through GDS and views, then
``scripts/signoff.sh``. It is the first routed run of the star trunk and the
leaf balance, of the RTL change to ``record_busy`` (``acb0b84``), of the scan
swap that leaves out all 120 synchronizer flops, and of the GDS with empty
memory cells. Stage times from ``stage_times.txt``:

.. code-block:: text

   synth 85 s, floorplan 95 s, place 476 s, cts 515 s, route 3320 s,
   eco 275 s, final 115 s, views 199 s (12 threads)
   == sign-off, every group in both modes: pass, 1837 s
   SIGNOFF PASS penpont_mkr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == scan shift through every chain of the routed netlist: pass, 811 s
   == idle-to-full standard-cell power ratio: pass, 612 s
   11 passed, 0 failed

The sign-off ran in the clone, where no lock folder lies beside the project,
so its lock check had nothing to compare. Every own script passed: the
model, the FFT and trace unit benches, the four-state reset simulation, the
scan shift (11,088 bits through eight chains, no mismatch), the clock report
at SS, TT and FF with the routed SPEF (10 of 10 items each), the SLVT share
(1.4%) and the power ratio (4.41%). The DRC run had 17,316 markers in 15
rules that stock blocks break too and judged none.

====================== ======== ======== ======
item                   r10      r12      limit
====================== ======== ======== ======
clk_rf gate A, SS      126.9 ps 85.3 ps  120 ps
clk_rf gate F, SS      153.2 ps 93.7 ps  120 ps
clk_rf gate T, SS      207.9 ps 98.3 ps  120 ps
clk_rf latest leaf, SS 421.5 ps 303.7 ps 350 ps
clk_rf skew, SS        294.6 ps 51.3 ps  80 ps
clk_rf skew, TT        214.6 ps 41.1 ps  80 ps
clk_rf skew, FF        170.0 ps 35.4 ps  80 ps
clk_mem skew, SS       54.1 ps  61.2 ps  80 ps
setup slack, worst     +18.0 ps +18.5 ps 0
hold slack, worst      +5.8 ps  +6.4 ps  0
DRC judged markers     116      0        0
power, workload        62.2 mW  61.9 mW
idle to full power     4.21%    4.41%    15%
scan cells             10,540   10,440
placed cells           67,586   67,491
verdict                OPEN     PASS     PASS
====================== ======== ======== ======

The clock report is ``runs/r12_clock_report.txt``, the worst path of each
mode and corner ``runs/r12_worst_paths.txt``, the scan shift and power ratio
lines ``runs/r12_scan_shift.txt`` and ``runs/r12_power_ratio.txt``.
The layout picture ``doc/images/penpont_mkr_units.png`` is drawn from r12's
final DEF by ``scripts/unit_picture.py``, with the standard cells coloured by
unit, the memories outlined and named and the clk_rf root, branch buffers
and gates marked, and ``doc/images/penpont_mkr_congestion.png`` is r12's
routing usage.

The sign-off checked r12's GDS in the deck's default draw only, 52 of the
die's 260 windows. Two more draws were run afterwards on the same files
(the GDS and database that the sign-off read, same checksums):

.. code-block:: text

   signoff run signoff/penpont_mkr.toml -D build=build/r12 --only drc --seed 2 -j 4 --out build/signoff/r12_drc_seed2
   signoff run signoff/penpont_mkr.toml -D build=build/r12 --only drc --seed 3 -j 4 --out build/signoff/r12_drc_seed3

Both passed with no judged marker. The seed 2 lines, of which seed 3
differs only in its time and stock count:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1104 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64, ...
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 17425 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL penpont_mkr (not signed off): 1 passed; not run: lock, design, bench, ...

The markers by rule, from ``drc/violations.txt`` of each run, are all in
rules that stock blocks break too:

===================================== ============== ============== ==============
item                                  default draw   seed 2         seed 3
                                      (sign-off)
===================================== ============== ============== ==============
drc                                   pass           pass           pass
windows checked                       52 of 260      52 of 260      52 of 260
judged markers (drc_violations)       0              0              0
stock markers (drc_stock_markers)     17,316         17,425         17,849
LIG.LISD.S.7                          264            80             206
LIG.S.4-5                             2,772          2,842          2,819
LIG.SDT.S.8                           15             12             4
M1.S.2                                2,807          2,863          2,894
M1.S.6                                86             118            95
M4.S.3                                15             17             13
M4.S.4                                9              3              1
M4.S.5                                330            232            328
M5.S.5                                12             16             24
V0.S.1                                83             35             56
V1.S.4                                614            624            574
V2.M3.AUX.2                           2,966          3,129          3,142
V4.M5.AUX.2                           6,556          6,684          6,728
V5.M6.AUX.2                           520            545            695
V6.M7.AUX.2                           267            225            270
===================================== ============== ============== ==============

The window reports (``drc/window*.lyrdb``) hold 128, 54 and 146 M4.S.2
edges at the memories' pin geometry in the three draws, the same numbers
as in r10g, and the command counts none of them. Judged by the extent of
the cell layer in each window file, the three draws together checked 112
different windows, and 148 of the 260 were checked in none of them. LVS
was not run again.

``scripts/power_ratio.sh`` now also prints the memories and the block of each
window (``runs/r12_power_ratio.txt``). On r12 it gave the same ratio lines
as the sign-off's run, with 33.455 mW of memories (an estimate from
typical-only views) and 69.098 mW for the block at full load. With the
platform's ``fakeram_256x64.lib`` replaced by one whose cell has another
name, the four record banks had no Liberty view and the script stopped
instead of reporting their power as missing:

.. code-block:: text

   power: 4 instances have no Liberty view, first u_record.u_bank0.g_ram256x64.u_macro
   power ratio: power analysis failed, see build/power_ratio_bad/idle.power.log
   power ratio: FAIL
