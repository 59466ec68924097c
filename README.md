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

<img src="doc/images/penpont_mkr_1200_units.png" alt="1200 speed grade layout, standard cells by unit" width="420">

The 1200 speed grade (run g08), standard cells by unit, memories outlined.
Release 1.0's layout is `doc/images/penpont_mkr_units.png`, release 1.1's
ECO cells and wiring `doc/images/penpont_mkr_edge_eco.png`.

## Status

**Release 1.2 is signed off.** Run g08 (`make signoff THREADS=12` in a fresh
clone with an empty build folder, at `4a2a8f6` and, after the grade's ECO
stage stopped on its placement check, again at `3631be7`) ended `SIGNOFF
PASS` for all three configurations: the 1200 grade 28 passed, release 1.0
29, release 1.1 30, and `scripts/signoff.sh` 29 of 29 steps. The release runs (`signoff run signoff/NAME.toml
--release`, from the clone, where the lock is compared) then ended `SIGNOFF
PASS` for each: release 1.0 29 passed, release 1.1 30, the grade 29.
Release 1.2's RTL, constraints and flow are those of `3631be7`; the commits
after it add records, documents and pictures.

| release | commit | signed off by |
|---|---|---|
| 1.0 | `45ca5cb` (RTL, constraints and flow of `4880dc1`) | r12, r14; rebuilt in g08 with the same final database, netlist and DEF as r14, and the same SPEF and GDS but their dates |
| 1.1 | `e05e663` | e05, e06; rebuilt in g08 with the same netlist, DEF, undated SPEF and undated GDS as e05 (the database differs in 187 bytes of record order, as e06's and e07's did) |
| 1.2 | `3631be7` | g08 |

The repository holds no tags. Every run is recorded in
[runs/README.rst](runs/README.rst), with the checksums.

| target | limit | 1.0 (r12, `4880dc1`) | 1.1 (e04, `d5eadd5`) | 1.2 (g08, `3631be7`) |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` | 28 passed; release run 29 | e05 29; release run 30 | 28 passed; release run 29 |
| clk_rf period | 941 ps; 833.3 ps for 1.2 | met | met | met |
| setup, both modes, every corner | no violation | +18.5 ps (func, SS) | +19.5 ps | +13.8 ps (func, SS) |
| hold, both modes, every corner | no violation | +6.4 ps (FF) | +6.1 ps | +6.8 ps (FF) |
| slew, capacitance | Liberty limits | pass | pass | pass, worst 316.6 ps at FF (320) |
| frame period | 256 clk_rf cycles | 256 | 256 | 255.9 |
| RF trigger latency | at most 300, equal for every frame | 295 | 295 | 295 (goal exactly 295) |
| bench, gatesim | all pass | 18 of 18, 22 of 22 | 19 of 19, 24 of 24 | 19 of 19, 24 of 24 |
| line, branch coverage | 90% | 99.5%, 99.2% | 99.6%, 99.4% | 99.6%, 99.4% |
| mutants, all and control | 26 of 30, 14 of 20 | 27, 19 (all with the probes) | 90%, 95% | 100%, 100% with the probes; release run 90%, 95% |
| cells at synthesis, placed | about 62,000 | 62,162, 67,491 | 62,120, 68,328 | 62,072, 66,842 |
| die area, aspect | 24,362 um2; 1.2: 26,000 um2, 1.49 to 1.51 | 24,361 um2 | the same | 24,361 um2 (191.16 x 127.44 um), 1.500 |
| utilization | 54% at the start | 54.3%, 60.6% routed | 60.9% routed | 54.5%, 60.5% routed |
| pin sides and order | release 1.0's for 1.2 | | the same | 315 pins in release 1.0's order |
| static IR drop | 3% per rail | 2.61% (VSS) | pass | 2.65% (VSS), 2.41% (VDD) |
| equivalence, RTL match, crossings, structure, routing, LVS, DRC, placement, grid, macros | pass | pass | pass | pass |
| power, workload average | reported | 61.9 mW (47.2 memories) | 61.9 mW | 63.9 mW (48.0 memories, estimate) |
| sustained full load | reported for 1.1 and 1.2 | | | 78.7 mW (41.1 cells, 37.6 memories) |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.5, 85.3, 93.7, 98.3 ps (SS) | the same | 31.6, 85.0, 90.8, 91.0 ps (SS) |
| clk_rf latest leaf | 350 ps | 303.7 ps (SS) | 304.3 ps | 304.7 ps SS, 226.5 TT, 183.2 FF |
| skew per domain | 80 ps | rf 51.3, acq 17.0, dig 10.1, mem 61.2, pclk 8.2 (SS) | rf 51.5 | rf 50.1 (SS), 41.7 (TT), 36.6 (FF); acq 20.0, dig 16.9, mem 61.7, pclk 9.1 (SS) |
| SLVT share | 35% of cells | 1.4% | 1.5% | 0.2% (114 of 66,842) |
| idle to full standard-cell power | 15% | 4.41% | 4.42% | 4.08% (1.677 against 41.089 mW, TT) |
| scan shift, every chain | no mismatch | 8 of 8 chains | 8 of 8 | 8 of 8 |
| four-state reset simulation | no unknown control output | pass | pass | pass |
| ECO cells added | 1.1: at most 2,511 | | 837 | 1 buffer |
| ECO nets with new wiring | clock nets keep theirs | | 1,357, 16 clock nets among 188 untouched | 3 (the split net, its new net, one SE net), no clock net |
| clk_rf trunk rule | double spacing for 1.2 | none | none | 5 trunk nets, 21 delay chains, 193 um, 385 um of extra track |

Release 1.0's and 1.1's figures are r12's and e04's (r14 and e05 repeated
them byte for byte); 1.2's are g08's sign-off (`build/signoff/penpont_mkr_1200`),
its own scripts in `scripts/signoff.sh`, `runs/g08_clock_report.txt`,
`runs/g08_worst_paths.txt`, `runs/g08_ndr_report.txt` and
`runs/g08_eco_route_diff.txt`. The sustained full-load power comes from the
power ratio's window of 2,048 clk_rf cycles at TT; the workload average
averages the whole workload run, with frames streaming for about a third of
it.

## Open items and weaknesses

`signoff/pending` is empty. These stay open or are estimates:

- The memories have typical-only timing views and empty GDS cells, so their
  slack, power, the IR drop and the Liberty views are estimates.
- The kit has no LVS deck, so LVS extracted no device; one RC rule set serves
  every corner.
- DRC checks 52 of 260 windows per draw. Releases 1.0 and 1.1 had three draws
  with no judged marker; release 1.2 had the default draw only.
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
  DRT-1231 in g06), and with the non-default rules off for its route its
  three nets keep the kit's spacing, not the rule's, to the clock nets; the
  grade has no spare cells, so a later change is a functional ECO
  (doc/integration.rst).

## Build and test

The project needs the installed `signoff` command, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, GNU make and the
ASAP7 platform of OpenROAD-flow-scripts, read from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci`, run by CI through `.ci/run` | model check, unit benches, reset simulation, the sign-off's function groups, the lock, design and bench checks of releases 1.1 and 1.2, the flow of release 1.0 and of the 1200 grade through global placement with the floorplan check and `signoff run --early` on both; ends with `N passed, M failed` |
| `make views` (or `synth` ... `final`) | release 1.0's stages into `build/penpont_mkr` |
| `make edge` | release 1.1's patched sources, synthesis, ECO, final and views into `build/penpont_mkr_edge` |
| `make grade` (`make DESIGN=penpont_mkr_1200 views`) | the 1200 speed grade's stages into `build/penpont_mkr_1200` |
| `make signoff` | every release from a clean checkout, each sign-off and the own scripts (`scripts/signoff.sh`) |
| `signoff run signoff/NAME.toml` | the full sign-off of one release |

## Hand-off

`make views` writes release 1.0's views into `build/penpont_mkr/`, and `make
edge` release 1.1's into `build/penpont_mkr_edge/` under the same names, with
the same SDC, pins, outline and LEF. `make grade` writes the 1200 speed grade's
views into `build/penpont_mkr_1200/`, with its own SDC
(`constraints/penpont_mkr_1200_func.sdc`, `_shift.sdc`) and the same pins and
outline. None is committed.

| view | file | note |
|---|---|---|
| GDS | `6_final.gds` | memories are empty cells, to be replaced by their layouts |
| netlist, SPEF | `6_final.v`, `6_final.spef` | one extraction serves SS, TT and FF |
| LEF | `penpont_mkr.lef` | pins on M4 and M5, supplies on M7 |
| Liberty | `penpont_mkr_ss.lib`, `penpont_mkr_ff.lib` | SS 0.63 V 100 C, FF 0.77 V 0 C; memory arcs are estimates |
| SDC | `constraints/penpont_mkr_func.sdc`, `penpont_mkr_shift.sdc` | functional mode and scan shift |
| clock report, worst paths | `runs/r12_*.txt`, `runs/e04_*.txt`, `runs/g08_*.txt` | |

## Documents

`doc/` holds the specification (`spec.rst`), the interface manual
(`interface.rst`), the unit interfaces (`units.rst`), the integration notes
for pins, clocks, budgets and power (`integration.rst`), the design review
(`design_review.rst`), the ECO method (`eco.rst`) and the 1200 speed grade
(`grade_1200.rst`). `runs/` holds the run
records, `eco/trig_edge/` release 1.1's patch set and `signoff/` the sign-off
configurations and limits.
