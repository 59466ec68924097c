# Penpont-MKR

Penpont-MKR is the time-correlated spectrum marker engine of a mixed-domain
oscilloscope's acquisition ASIC. It cuts the RF down-converter's I/Q stream
into 256-sample frames with 50% overlap, windows them, runs a streaming
radix-2^2 FFT, finds the peak and four user markers of every frame, places
analog and digital trigger events in the frame, raises an RF trigger on a
marker threshold and keeps a 256-frame history of records read over
AXI4-Stream. It is one flat block, `penpont_mkr`, in ASAP7 (SS 0.63 V 100 C
for setup, FF for hold too), with 11 SRAM macros.

- Release 1.0: clk_rf at 1.0625 GHz (941 ps).
- Release 1.1: release 1.0 with an edge mode in the RF trigger (CFG_TRIG_EN
  bits 9:5), a functional ECO on release 1.0's routed database (doc/eco.rst).
- Release 1.2, the 1200 speed grade: release 1.1's function with clk_rf at
  1.2 GHz (833.3 ps) in a new layout of its own (doc/grade_1200.rst).
- Release 1.3, the wide derivative: release 1.1's function with release 1.0's
  clocks and constraints in a 2:1 outline, laid out afresh (doc/wide.rst).
- Release 1.4: release 1.3 with three repairs of the function, laid out
  afresh in release 1.3's outline and pin places (doc/repairs.rst).
- Release 1.5: release 1.4 with frames of different streams ordered without
  their tags, laid out afresh in the same outline and pin places
  (doc/tag_order.rst).
- Release 1.6: release 1.5 with the record unit pairing results and event
  fields while the record crossing is in reset, so that records after a
  long rst_mem_n are written, laid out afresh in the same outline and pin
  places (doc/join_reset.rst).

<img src="doc/images/penpont_mkr_wide_join_units.png" alt="release 1.6 layout, standard cells by unit" width="480">

Release 1.6 (run j01), standard cells by unit, memories outlined; its routed
usage map is `doc/images/penpont_mkr_wide_join_congestion.png`. Release 1.0's
layout is `doc/images/penpont_mkr_units.png`, release 1.1's ECO cells and
wiring `doc/images/penpont_mkr_edge_eco.png`, release 1.2's
`doc/images/penpont_mkr_1200_units.png`, release 1.3's
`doc/images/penpont_mkr_wide_units.png`, release 1.4's
`doc/images/penpont_mkr_wide_fix_units.png` and release 1.5's
`doc/images/penpont_mkr_wide_tag_units.png`.

## Status

**Release 1.6, release 1.5 with the record unit pairing results and event
fields while the record crossing is in reset, is signed off.** Run j01
(runs/j01.rst) laid it out at `5a1c4fa` and `4442bbb`, each stage at 12
threads, and signed it off:

- Release 1.6 carries the repair. `make join-src` writes its sources
  (release 1.5's sources with `eco/join_reset/*.patch` applied) and `make
  join` lays them out. It is a new layout run, not an ECO on release 1.5's
  routed database: release 1.5 has no spare cells, and release 1.1's ECO
  method places changed logic into gaps and lets the router pass over
  untouched nets (doc/join_reset.rst, section Layout). The outline, pins and
  supplies are release 1.5's, so it replaces releases 1.3 to 1.5 at the top.
- Its ECO stage makes its own setup step (`4442bbb`), since the common
  stage's `repair_timing -sequence vt_swap` stopped with signal 11 at its
  first swap on this database; the released ECO files are unchanged.
- Its first full sign-off (`signoff run signoff/penpont_mkr_wide_join.toml
  --record`) ended `SIGNOFF PASS`, 29 passed, and wrote its figures to `runs/signoff.csv`
  (`cb92158`). Its release run (`--release`, at `cb92158`, from the
  working checkout, where the lock is compared) ended `SIGNOFF PASS`, 30 passed, with its record check 18 of 18 and its mutants 27 of 30 and 18 of 20 by the bench alone (survivors release 1.0's 6, 20, 26 and 103, here 102, and release 1.5's 108, here 107).
- Its own scripts of `scripts/signoff.sh` (release 1.6's group), each run
  alone beside the first sign-off, passed: 11 of 11.
- The reset run of its bench (segment 7: rst_mem_n held while 32,832 frames
  complete) fails on the RTL of releases 1.0, 1.1, 1.4 and 1.5 (no record
  after the release) and passes on release 1.6's.
- `SIGNOFF_ONLY=release_1_6 SIGNOFF_GROUPS=1 make signoff THREADS=15` at
  `d11e69d` found every stage of the seven designs built and ran release
  1.6's group of `scripts/signoff.sh`: 12 passed, 0 failed, its sign-off
  `SIGNOFF PASS`, 30 passed, with the figures above. j01 did not build
  releases 1.0 to 1.5 again nor run their groups: their stage inputs are
  unchanged since t01 and f01, and t01's `make signoff` (at `4b6dd18`) ended
  `SIGNOFF PASS` for each of them.

Run t01 (runs/t01.rst) laid release 1.5 out at `6ed97bc` and signed it off:
its first full sign-off ended `SIGNOFF PASS`, 29 passed (figures recorded at
`c2f8e84`), its release run `SIGNOFF PASS`, 30 passed, with its record check
18 of 18, and its own scripts 11 of 11. `make signoff THREADS=15` at
`4b6dd18` found every stage of the six designs of that time built and ran
`scripts/signoff.sh`: 64 passed, 0 failed, `SIGNOFF PASS` for releases 1.0
(29), 1.1 (30), 1.2 (29), 1.3 (29), 1.4 (30) and 1.5 (30).

Run f01 (runs/f01.rst) built releases 1.0 to 1.4 on this machine at
`247a306`, each stage at 12 threads and one detailed route at a time, and
signed release 1.4 off at `91d8aa0`:

- Release 1.4 carries the repairs. `make fix-src` writes its sources
  (release 1.1's patched sources with `eco/repairs/*.patch` applied) and
  `make fix` lays them out. It is a new layout run, not an ECO on release
  1.3's routed database: release 1.3 has no spare cells, and release 1.1's
  ECO method would leave the new registers out of the scan chains and
  reroute untouched nets (doc/repairs.rst, section Layout). The outline,
  pins and supplies are release 1.3's, so it replaces release 1.3 at the
  top. Its release run (`signoff run signoff/penpont_mkr_wide_fix.toml
  --release`) ended `SIGNOFF PASS`, 30 passed, with its record check 18 of
  18. An earlier full run of the same layout, which wrote the record,
  failed only the rtl check, which `91d8aa0` mends in the configuration
  (section Open items and weaknesses).
- `make signoff THREADS=15` found every stage built and ran
  `scripts/signoff.sh`: 51 passed, 1 failed. `SIGNOFF PASS` for releases
  1.0 (29), 1.1 (30), 1.2 (29) and 1.4 (30), and every own script of the
  five passed. The wide derivative's sign-off was ended by the kernel's
  out-of-memory killer 223 s in, beside the other runs; run again on its
  own output folder it ended `SIGNOFF PASS`, 29 passed, record 18 of 18.
- Releases 1.0 to 1.3 rebuilt equal to w08: the same final database,
  netlist, DEF, undated SPEF and undated GDS (release 1.1's database with
  its 187 bytes of record order, as since e06).
- The idle-to-full power ratio with trigger events offered on both links
  through the idle window: 1.0 4.47%, 1.1 4.48%, 1.2 4.14%, 1.3 4.45%, 1.4
  4.34%, each within the 15% limit (integration notes, section Power).

Releases 1.0 to 1.4 keep the function they were released with, and with it
the defects that releases 1.4 and 1.5 repair (doc/repairs.rst,
doc/tag_order.rst):

| release | F1: CNT_FRAMES leaves out records dropped before the ring | F2: a window write waiting when rst_rf_n asserts ends with PSLVERR | F3: after 65,535 one-frame streams a stream's first frame loses its edge flags | F4: after 32,768 one-frame streams a complete frame's record is lost | F5: after 32,768 one-frame streams a discarded frame gives an RF trigger | F6: after rst_mem_n held while over 32,768 frames complete, later records are lost |
|---|---|---|---|---|---|---|
| 1.0 | kept | kept | not present: no edge mode | kept | kept | kept |
| 1.1 | kept | kept | kept | kept | kept | kept |
| 1.2 | kept | kept | kept | kept | kept | kept |
| 1.3 | kept | kept | kept | kept | kept | kept |
| 1.4 | repaired | repaired | repaired | kept | kept | kept |
| 1.5 | repaired | repaired | repaired | repaired | repaired | kept |
| 1.6 | repaired | repaired | repaired | repaired | repaired | repaired |

F4 and F5 were run on the RTL of releases 1.0, 1.1 and 1.4 (releases 1.2
and 1.3 have release 1.1's RTL) with release 1.5's stream break run, which
failed on each (runs/t01.rst). F6 was run on the RTL of releases 1.0, 1.1,
1.4 and 1.5 with release 1.6's reset run, which failed on each with no
record after the release (runs/j01.rst).

| release | commit | signed off by |
|---|---|---|
| 1.0 | `45ca5cb` (RTL, constraints and flow of `4880dc1`) | r12, r14; rebuilt in g08, w07, w08 and f01 with the same final database, netlist and DEF as r14, and the same SPEF and GDS but their dates |
| 1.1 | `e05e663` | e05, e06; rebuilt in g08, w07, w08 and f01 with the same netlist, DEF, undated SPEF and undated GDS as e05 |
| 1.2 | `3631be7` | g08; rebuilt in w07, w08 and f01 with the same final database, netlist, DEF, undated SPEF and undated GDS |
| 1.3 | `6682ba0` | w07; rebuilt in w08 and f01 at 12 threads, w08 with the same 18 recorded figures, f01 with the same files as w08 and `SIGNOFF PASS` again |
| 1.4 | `91d8aa0` (RTL, constraints and flow of `c78451d`; sign-off configuration of `91d8aa0`) | f01 |
| 1.5 | `6ed97bc` (patch set, flow and sign-off configuration); figures recorded at `c2f8e84` | t01 |
| 1.6 | `5a1c4fa` (patch set, flow and sign-off configuration) and `4442bbb` (ECO stage); figures recorded at `cb92158` | j01 |

The repository holds no tags. Every run is recorded in
[runs/README.rst](runs/README.rst), with the checksums.

| target | limit | 1.0 (r12, `4880dc1`) | 1.1 (e04, `d5eadd5`) | 1.2 (g08, `3631be7`) | 1.3 (w07, `6682ba0`) | 1.4 (f01, `91d8aa0`) | 1.5 (t01, `6ed97bc`) | 1.6 (j01, `4442bbb`) |
|---|---|---|---|---|---| --- | --- | --- |
| sign-off | `SIGNOFF PASS` | 28 passed; release run 29 | e05 29; release run 30 | 28 passed; release run 29 | 28 passed; release run 29 | 30 passed; release run `SIGNOFF PASS`, 30 passed | 29 passed; release run `SIGNOFF PASS`, 30 passed; `make signoff` 30 passed | first run `SIGNOFF PASS`, 29 passed; release run `SIGNOFF PASS`, 30 passed |
| clk_rf period | 941 ps; 833.3 ps for 1.2 | met | met | met | met (941 ps) | met (941 ps) | met (941 ps) | met (941 ps) |
| setup, both modes, every corner | no violation | +18.5 ps (func, SS) | +19.5 ps | +13.8 ps (func, SS) | +21.9 ps (func, SS) | +19.7 ps (func, SS) | +22.4 ps (func, SS) | +8.6 ps (func, SS; TT +240.0, FF +290.7); shift +3.52 ns |
| hold, both modes, every corner | no violation | +6.4 ps (FF) | +6.1 ps | +6.8 ps (FF) | +7.0 ps (FF) | +6.2 ps (FF) | +1.2 ps (FF, from the input scan_in[5]) | +5.4 ps (FF; TT +14.4, SS +25.8) |
| slew, capacitance | Liberty limits | pass | pass | pass, worst 316.6 ps at FF (320) | pass, worst 314.5 ps at SS (320) | pass, worst 288.4 ps at SS (320), 7.50 fF at FF | pass, worst 301.2 ps at SS (320), 8.35 fF at FF | pass, worst 285.1 ps at SS (320), 8.31 fF at FF |
| frame period | 256 clk_rf cycles | 256 | 256 | 255.9 | 256 | 256 | 256 | 256 |
| RF trigger latency | at most 300, equal for every frame | 295 | 295 | 295 (goal exactly 295) | 295 (goal exactly 295) | 295 (goal exactly 295) | 295 (goal exactly 295) | 295 (goal exactly 295) |
| bench, gatesim | all pass | 18 of 18, 22 of 22 | 19 of 19, 24 of 24 | 19 of 19, 24 of 24 | 19 of 19, 24 of 24 | 19 of 19 (12 runs), 24 of 24 | 19 of 19 (12 runs), 24 of 24 | 19 of 19 (12 runs), 24 of 24 |
| line, branch coverage | 90% | 99.5%, 99.2% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% | 99.6%, 99.4% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 19 (all with the probes) | 90%, 95% | 100%, 100% with the probes; release run 90%, 95% | 100%, 100% with the probes | 100%, 100% with the probes; release run 90%, 95% (27 of 30, 19 of 20, release 1.0's survivors) | 100%, 95% with the probes; release run 90%, 90% (27 of 30, 18 of 20: release 1.0's survivors and 108) | 100%, 95% with the probes; release run 90%, 90% (27 of 30, 18 of 20: release 1.0's survivors and 107) |
| cells at synthesis, placed | about 62,000 | 62,162, 67,491 | 62,120, 68,328 | 62,072, 66,842 | 62,120, 67,590 | 61,750, 66,564 | 62,766, 67,844 | 62,866, 68,053 |
| die area, aspect | 24,362 um2; 1.2: 26,000 um2, 1.49 to 1.51; 1.3: 25,500 um2, 1.99 to 2.01 | 24,361 um2 | the same | 24,361 um2 (191.16 x 127.44 um), 1.500 | 24,869 um2 (223.02 x 111.51 um), 2.000 | 24,869 um2 (223.02 x 111.51 um), 2.000 | 24,869 um2 (223.02 x 111.51 um), 2.000 | 24,869 um2 (223.02 x 111.51 um), 2.000 |
| utilization | 54% at the start | 54.3%, 60.6% routed | 60.9% routed | 54.5%, 60.5% routed | 53.9%, 60.5% routed | 53.8%, 59.5% routed | 54.3%, 60.4% routed | 54.3%, 60.4% routed |
| pin sides and order | release 1.0's for 1.2 and 1.3 | | the same | 315 pins in release 1.0's order | 315 pins in release 1.0's order | release 1.3's pin places | release 1.4's LEF pins, byte for byte | release 1.5's LEF pins, byte for byte |
| static IR drop | 3% per rail | 2.61% (VSS) | pass | 2.65% (VSS), 2.41% (VDD) | 2.06% (VDD), 2.05% (VSS) | 2.07% (VDD), 2.06% (VSS) | 2.07% (VDD), 2.05% (VSS) | 2.06% (VDD), 2.05% (VSS) |
| equivalence, RTL match, crossings, structure, routing, LVS, DRC, placement, grid, macros | pass | pass | pass | pass | pass | pass (RTL match with the FFT delay lines under `[[retimed]]`) | pass (release 1.4's `[[retimed]]` entries) | pass (release 1.4's `[[retimed]]` entries) |
| power, workload average | reported | 61.9 mW (47.2 memories) | 61.9 mW | 63.9 mW (48.0 memories, estimate) | 61.8 mW (47.2 memories, estimate) | 61.8 mW (47.2 memories, estimate) | 61.9 mW (47.2 memories, estimate) | 61.9 mW (47.2 memories, estimate) |
| sustained full load | reported for 1.1 to 1.3 | | | 78.7 mW (41.1 cells, 37.6 memories) | 69.0 mW (35.5 cells, 33.5 memories, estimate) | 68.9 mW (35.4 cells, 33.5 memories, estimate) | 69.1 mW (35.7 cells, 33.5 memories, estimate) | 69.1 mW (35.6 cells, 33.5 memories, estimate) |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.5, 85.3, 93.7, 98.3 ps (SS) | the same | 31.6, 85.0, 90.8, 91.0 ps (SS) | 31.0, 84.4, 91.8, 92.9 ps (SS) | 30.9, 85.7, 91.1, 93.4 ps (SS) | 31.0, 85.0, 91.5, 93.7 ps (SS) | 30.9, 84.7, 89.8, 91.0 ps (SS) |
| clk_rf latest leaf | 350 ps | 303.7 ps (SS) | 304.3 ps | 304.7 ps SS, 226.5 TT, 183.2 FF | 295.4 ps SS, 219.3 TT, 176.9 FF | 299.4 ps SS, 222.6 TT, 181.1 FF | 293.7 ps SS, 218.6 TT, 176.8 FF | 297.6 ps SS, 221.8 TT, 179.5 FF |
| skew per domain | 80 ps | rf 51.3, acq 17.0, dig 10.1, mem 61.2, pclk 8.2 (SS) | rf 51.5 | rf 50.1 (SS), 41.7 (TT), 36.6 (FF); acq 20.0, dig 16.9, mem 61.7, pclk 9.1 (SS) | rf 48.5 (SS), 37.0 (TT), 32.8 (FF); acq 19.3, dig 17.6, mem 27.8, pclk 9.8 (SS) | rf 45.7 (SS), 36.0 (TT), 31.6 (FF); acq 17.6, dig 6.4, mem 43.3, pclk 6.1 (SS) | rf 50.8 (SS), 38.1 (TT), 30.5 (FF); acq 11.9, dig 11.2, mem 45.7, pclk 7.1 (SS) | rf 42.3 (SS), 36.8 (TT), 33.4 (FF); acq 17.6, dig 11.7, mem 29.3, pclk 9.4 (SS) |
| SLVT share | 35% of cells | 1.4% | 1.5% | 0.2% (114 of 66,842) | 1.6% (1,049 of 67,590) | 1.4% (946 of 66,564) | 1.5% (1,000 of 67,844) | 1.7% (1,127 of 68,053) |
| idle to full standard-cell power | 15% | 4.47% (1.594 against 35.643 mW, TT; f01) | 4.48% (1.597 against 35.678 mW, TT; f01) | 4.14% (1.700 against 41.089 mW, TT; f01) | 4.45% (1.581 against 35.504 mW, TT; f01) | 4.34% (1.536 against 35.419 mW, TT; f01) | 4.45% (1.586 against 35.664 mW, TT; t01) | 4.45% (1.583 against 35.613 mW, TT; j01) |
| scan shift, every chain | no mismatch | 8 of 8 chains | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 chains | 8 of 8 chains | 8 of 8 chains |
| four-state reset simulation | no unknown control output | pass | pass | pass | pass | pass | pass | pass |
| ECO cells added | 1.1: at most 2,511 | | 837 | 1 buffer | 1 buffer | 57 cells one flavour slower for hold, none added | 56 cells one flavour slower for hold, none added | 1 slew split buffer; 1 cell one flavour faster for setup, 54 one flavour slower for hold |
| ECO nets with new wiring | clock nets keep theirs | | 1,357, 16 clock nets among 188 untouched | 3 (the split net, its new net, one SE net), no clock net | 2 (the split net and its new net), no clock net | 0, no clock net | 0, no clock net | 2 (the split net and its new net), no clock net |
| clk_rf trunk rule | double spacing for 1.2 and 1.3 | none | none | 5 trunk nets, 21 delay chains, 193 um, 385 um of extra track | M4 to M7: 5 trunk nets, 20 delay chains, 212 um, 402 um of extra track | M4 to M7: 5 trunk nets, 22 delay chains, 221 um, 418 um of extra track | M4 to M7: 5 trunk nets, 20 delay chains, 217 um, 414 um of extra track | M4 to M7: 5 trunk nets, 21 delay chains, 220 um, 415 um of extra track |

Release 1.0's and 1.1's figures are r12's and e04's (r14 and e05 repeated
them byte for byte); 1.2's are g08's sign-off (`build/signoff/penpont_mkr_1200`),
its own scripts in `scripts/signoff.sh`, `runs/g08_clock_report.txt`,
`runs/g08_worst_paths.txt`, `runs/g08_ndr_report.txt` and
`runs/g08_eco_route_diff.txt`. 1.3's are w07's: the sign-off of the
derivative (`build/signoff/penpont_mkr_wide`), its own scripts in
`scripts/signoff.sh` and the excerpts `runs/w07_*.txt`. 1.4's are f01's:
its sign-off, its own scripts in `scripts/signoff.sh` and the excerpts
`runs/f01_*.txt`. 1.5's are t01's: its sign-off
(`build/signoff/penpont_mkr_wide_tag`), its own scripts and the excerpts
`runs/t01_*.txt`. Every idle-to-full figure of releases 1.0 to 1.4 is f01's
and that of 1.5 is t01's, each from `scripts/power_ratio.sh` with trigger
events offered on both links through the idle window. The sustained full-load power comes from the power ratio's
window of 2,048 clk_rf cycles at TT; the workload average averages the
whole workload run, with frames streaming for about a third of it.

## Open items and weaknesses

`signoff/pending` is empty. These stay open or are estimates:

- The memories have typical-only timing views and empty GDS cells, so their
  slack, power, the IR drop and the Liberty views are estimates.
- The kit has no LVS deck, so LVS extracted no device; one RC rule set serves
  every corner.
- DRC checks 52 of 260 windows per draw. Releases 1.0, 1.1 and 1.2 had three
  draws with no judged marker (1.2's seed 2 and 3 in `runs/g08-drc.rst`);
  the wide derivative three draws with no judged marker too (runs/w07.rst).
- Power comes from zero-delay simulation; the power ratio from one window and
  one seed. The grade's bench clock runs at 833 ps (1 ps resolution).
- The crossings check verifies structure only; Gray coding, pulse widths and
  data stability rest on the bench. Scan capture is not constrained, and no
  test patterns are handed over.
- Release 1.0: the probes that catch mutants 6, 20, 26 and 103 run on the RTL
  only; the alignment unit's `record_busy` change rests on the RTL and bench,
  with no assertion; the ungated clk_rf net has no tree of the builder's
  (design review CR-9), and its branch wires have no non-default rule (CR-3).
- Release 1.1 (doc/eco.rst, Known limits): no timing repair step in its ECO;
  the 22 new registers are not scan cells; the five remade read bits leave
  their old cones placed; its route rerouted 188 untouched nets, 16 of them
  clock nets, likely because its router read the tree's root rule against
  the M2 followpins (seen in g07, not shown for e04); the cells_added goal of
  2,511 is three times the 837 logic cells that the check counts; the FFT's
  fourth and fifth delay lines stand under `[[retimed]]`; no bench run wraps
  the frame tag within a stream.
- Release 1.2: the IR estimate before routing rests on one calibration point;
  the ECO stage routes one untouched net afresh (`eco_reroute.txt`, after
  DRT-1231 in g06; doc/grade_1200.rst, section Pin access in the ECO route,
  gives what was found of its cause), and with the non-default rules off for
  its route its three nets keep the kit's spacing, not the rule's, to the
  clock nets; the grade has no spare cells, so a later change is a
  functional ECO (doc/integration.rst).
- Release 1.3: its trials ran at 3 or 4 threads; w07 built it at 3 threads
  to the tree stage and 8 from the route on, and w08 at 12 throughout with
  the same figures (`runs/w08.rst`); the FFT output register to the trace unit's squarer had 4.7 ps at the tree
  stage of trial w05 and is held by the repairs' 5 ps margin; the clk_mem
  balance and the BUFx8 split buffers are the derivative's own and have no
  run on the other releases; the derivative has no spare cells.
- Release 1.4: the test of the CNT_FRAMES repair takes the lost frames, bit
  80 and CNT_REC_LOST that it expects from the case generator, which sets
  them from the reset's timing, since the reference model has no clk_mem
  timing; the test of the APB repair needs the reset to land between
  samples 792 and 888 and fails with its own message when it does not; the
  test of the tag repair opens its 65,535 short streams by back-to-back CTRL
  writes with clk_acq, clk_dig and clk_mem paused, to keep it to seconds.
  The block has no spare cells, as release 1.3. Its synthesis packed the
  FFT's fourth and fifth delay lines into 96-bit words, so its sign-off
  configuration lists them under `[[retimed]]`, as release 1.1's does; with
  the entry the rtl check proves every register but the five CORDIC queue
  points, as on release 1.2 (runs/f01.rst). Its DRC had one draw, the
  sign-off's default, with no judged marker. In the Makefile the stage
  input lists are expanded before the shared block files of the 1200 grade
  and the wide derivative are named, so for those two a change in a shared
  file alone (release 1.0's floorplan and clock files, the pin order script
  and its list) does not rerun their floorplan and tree stages; release 1.4
  names its shared files in its own lists.
- Release 1.5: hold is +1.2 ps at FF, on the input `scan_in[5]` to
  `cnt_acq_off_gray[14]`, where releases 1.0 to 1.4 had 6.1 to 7.0 ps; the
  ECO stage's flavour swaps could not lengthen that path from an input, and
  102 paths stayed under its own margin of 15 ps from an input (runs/t01.rst).
  Mutant 108 (the alignment unit loads `res_seq` in every cycle rather than
  at `trig_valid`) survives the bench and the probes: the slot that it reads
  does not change between a decision and its results in any input sequence,
  by the reasoning in runs/t01.rst, so no test catches it; the design was
  not changed for it. The window and trace units still compare a frame's tag with a pending
  snapshot's; that this meets only frames a few tags from the snapshot's
  rests on reasoning (specification, section Frames), with no bench run of
  its own. The bench's new segments open their 2^15 one-sample streams with
  clk_acq, clk_dig and clk_mem paused, as release 1.4's tag test does. Its
  DRC had two draws, the sign-off's default and `--seed 2`, each with no
  judged marker. Releases 1.0 to 1.4 were last rebuilt in f01; t01's
  `make signoff` found their stages built.
- Release 1.6: the reset run's new segment holds rst_mem_n for 8.4 ms of
  simulated time, which takes about 40 s on the RTL and about 25 minutes a
  start on the final netlist, so the sign-off's patience is 10 and a full
  sign-off takes about 50 minutes; the segment pauses clk_acq, clk_dig and
  clk_mem through the hold, as release 1.5's lone streams do, and takes its
  record contents from a stream whose samples repeat every N/2, so that the
  case holds twelve records. Its ECO stage replaces the common stage's setup
  repair by its own flavour swaps (doc/join_reset.rst, section Layout); the
  crash of `repair_timing` on a routed database was not followed further. The
  window and trace units' snapshot comparison stays as in release 1.5 (its
  bound rests on reasoning, doc/join_reset.rst, section Orders taken from a
  wrapping difference). Its DRC had one draw, the sign-off's default, with no judged marker. Mutant 108 of release 1.5 survives as mutant 107, for the same reason.
- Power ratio: the idle window takes the highest event rate that the bench
  offers (integration notes, section Power); no lower rate was run.

## Build and test

The project needs the installed `signoff` command, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the
ASAP7 platform of OpenROAD-flow-scripts, read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci`, run by CI through `.ci/run` with `THREADS=15` (on a fresh clone of `4442bbb` with an empty HOME, at nice 19 beside release 1.6's first sign-off: 37 passed, 0 failed, 30 min 34 s) | model check, unit benches, reset simulation, the sign-off's function groups, the lock, design and bench checks of releases 1.1, 1.2 and 1.4 to 1.6, the lock and design checks of the wide derivative (its bench is release 1.1's, on the same sources, so it runs once), the flow of release 1.0, the 1200 grade, the wide derivative and releases 1.4 to 1.6 through global placement with the floorplan check and `signoff run --early` on each, six placements at two threads each; ends with `N passed, M failed`. signoff compares the lock only where the lock folder stands beside the checkout, and reports it not applicable in CI's clean checkout |
| `make views` (or `synth` ... `final`) | release 1.0's stages into `build/penpont_mkr` |
| `make edge` | release 1.1's patched sources, synthesis, ECO, final and views into `build/penpont_mkr_edge` |
| `make grade` (`make DESIGN=penpont_mkr_1200 views`) | the 1200 speed grade's stages into `build/penpont_mkr_1200` |
| `make wide` (`make DESIGN=penpont_mkr_wide views`) | the wide derivative's stages into `build/penpont_mkr_wide`, with the ECO stage's route diff |
| `make fix-src` | release 1.4's sources: release 1.1's patched sources with `eco/repairs/*.patch` applied, into `build/penpont_mkr_wide_fix/src` |
| `make fix` (`make DESIGN=penpont_mkr_wide_fix views`) | release 1.4's stages into `build/penpont_mkr_wide_fix`, with the ECO stage's route diff |
| `make tag-src` | release 1.5's sources: release 1.4's sources with `eco/tag_order/*.patch` applied, into `build/penpont_mkr_wide_tag/src` |
| `make tag` (`make DESIGN=penpont_mkr_wide_tag views`) | release 1.5's stages into `build/penpont_mkr_wide_tag`, with the ECO stage's route diff |
| `make join-src` | release 1.6's sources: release 1.5's sources with `eco/join_reset/*.patch` applied, into `build/penpont_mkr_wide_join/src` |
| `make join` (`make DESIGN=penpont_mkr_wide_join views`) | release 1.6's stages into `build/penpont_mkr_wide_join`, with the ECO stage's route diff |
| `make signoff` | every release from a clean checkout, each sign-off and the own scripts (`scripts/signoff.sh`, at most three releases at once; `SIGNOFF_ONLY=release_1_6` runs one group again) |
| `signoff run signoff/NAME.toml` | the full sign-off of one release |

## Hand-off

`make views` writes release 1.0's views into `build/penpont_mkr/`, and `make
edge` release 1.1's into `build/penpont_mkr_edge/` under the same names, with
the same SDC, pins, outline and LEF. `make grade` writes the 1200 speed grade's
views into `build/penpont_mkr_1200/`, with its own SDC
(`constraints/penpont_mkr_1200_func.sdc`, `_shift.sdc`) and the same pins and
outline. `make wide` writes the wide derivative's views into
`build/penpont_mkr_wide/`, with release 1.0's SDC and pin sides and order in
its own 223.02 x 111.51 um outline (doc/integration.rst, section Wide
derivative). `make fix` writes release 1.4's views into
`build/penpont_mkr_wide_fix/`, with release 1.3's SDC, outline, LEF pin
places and names, so that it replaces release 1.3 at the top. `make tag`
writes release 1.5's views into `build/penpont_mkr_wide_tag/`, with the same
SDC and outline and a LEF whose pins and supplies equal release 1.4's, so
that it replaces releases 1.3 and 1.4 at the top. `make join` writes release
1.6's views into `build/penpont_mkr_wide_join/`, with the same SDC and
outline and a LEF whose pins and supplies equal release 1.5's, so that it
replaces releases 1.3 to 1.5 at the top. None is committed.

| view | file | note |
|---|---|---|
| GDS | `6_final.gds` | memories are empty cells, to be replaced by their layouts |
| netlist, SPEF | `6_final.v`, `6_final.spef` | one extraction serves SS, TT and FF |
| LEF | `penpont_mkr.lef` | pins on M4 and M5, supplies on M7 |
| Liberty | `penpont_mkr_ss.lib`, `penpont_mkr_ff.lib` | SS 0.63 V 100 C, FF 0.77 V 0 C; memory arcs are estimates |
| SDC | `constraints/penpont_mkr_func.sdc`, `penpont_mkr_shift.sdc` | functional mode and scan shift |
| clock report, worst paths | `runs/r12_*.txt`, `runs/e04_*.txt`, `runs/g08_*.txt`, `runs/w07_*.txt`, `runs/f01_*.txt`, `runs/t01_*.txt`, `runs/j01_*.txt` | |

## Documents

`doc/` holds the specification (`spec.rst`), the interface manual
(`interface.rst`), the unit interfaces (`units.rst`), the integration notes
for pins, clocks, budgets and power (`integration.rst`), the design review
(`design_review.rst`), the ECO method (`eco.rst`), the 1200 speed grade
(`grade_1200.rst`), the wide derivative (`wide.rst`), release 1.4's
repairs (`repairs.rst`), release 1.5's (`tag_order.rst`) and release 1.6's
(`join_reset.rst`). `runs/` holds the run records, `eco/trig_edge/` release
1.1's patch set, `eco/repairs/` release 1.4's, `eco/tag_order/` release
1.5's, `eco/join_reset/` release 1.6's and `signoff/` the sign-off
configurations and limits.

Releases 1.4 to 1.6 are new layouts, so they need none of release 1.1's ECO
scripts (`flow/lib/change.tcl`, `change_procs.tcl`, `change_route.tcl`,
`change_check.tcl`, `eco_cones.py`, `flow/penpont_mkr/change_trig_edge.tcl`
and `trig_edge_import.txt`). None of `make fix`, `make tag`, `make join` and
CI runs them. They stay in the tree for release 1.1, which `make edge` and `make
signoff` rebuild from release 1.0's database with them; they ran in full at
`247a306` in run f01, and at `4b6dd18` t01's `make signoff` found their
stages built and ran `change_check.tcl` again.
