# Penpont-MKR

Penpont-MKR is the time-correlated spectrum marker engine of a mixed-domain
oscilloscope's acquisition ASIC. It cuts the RF down-converter's I/Q stream
into 256-sample frames with 50% overlap, windows them, runs a streaming
radix-2^2 FFT, finds the peak and four user markers of every frame with their
level and phase, places analog and digital trigger events at their sample in
the frame, raises an RF trigger on a marker threshold and keeps a 256-frame
history of 256-bit records that is read over AXI4-Stream. It is one flat block,
`penpont_mkr`, in ASAP7 at 1.0625 GHz (SS 0.63 V 100 C), with 11 SRAM macros.

Release 1.1 adds an edge mode to the RF trigger: with CFG_TRIG_EN bit 5+i
set, marker point i raises its flag only in the first frame in which it is
over its threshold, instead of in every frame (Penpont-MKR specification,
section Peak and markers; interface manual, section RF trigger). It is made
as a functional ECO on release 1.0's routed database, and release 1.0 stays
buildable from its own files: `rtl/`, the bench, `tests/cases/`,
`design.json`, both SDC files and the memory models are release 1.0's, and
the change is a patch set in `eco/trig_edge/` that make applies to a copy
(doc/eco.rst).

<img src="doc/images/penpont_mkr_edge_eco.png" alt="Release 1.1 ECO cells and rerouted nets" width="600">

Release 1.1's layout (run e04): release 1.0's cells grey, memories dark
grey, the 837 logic cells that the ECO added red (drawn 0.4 um larger so
that they show) and the wiring of the 1,357 nets whose wiring changed light blue
(`scripts/eco_picture.py` on e04's final DEF, with the cell list of the
change and the net list of `scripts/route_diff.py`). The long vertical wires
run to the APB pins on the south edge: the address and select nets, whose
new loads in the copied read data cones made the whole net route again.
Release 1.0's cells by unit are in
[doc/images/penpont_mkr_units.png](doc/images/penpont_mkr_units.png), and the
routing usage of r12 in
[doc/images/penpont_mkr_congestion.png](doc/images/penpont_mkr_congestion.png).

**Status: release 1.0 and release 1.1 signed off.**

- Release 1.0 (tag `v1.0`) stays buildable from its own files. `make
  signoff THREADS=12` in a fresh clone with an empty build folder rebuilt it
  (run r14) with a final database equal to r13's byte for byte, so every
  figure is r12's, and its sign-off ended `SIGNOFF PASS` with 29 checks
  passed and every own script passing. Its release run, `signoff run
  signoff/penpont_mkr.toml --release` from the project's checkout where the
  lock is compared, ended `SIGNOFF PASS` with 29 passed (r14 release).
- Release 1.1 (tag `v1.1`) is release 1.0 with the RF trigger's edge mode,
  made as a functional ECO on release 1.0's routed database. The same
  `make signoff` run built it (run e05, equal byte for byte to the working
  build's run e04) and its sign-off ended `SIGNOFF PASS` with 29 checks
  passed, with every own script passing (20 passed, 0 failed in all, both
  releases). Its release run ended
  `SIGNOFF PASS` with 30 checks passed (e05 release), frozen, goals and the
  record among them (runs/README.rst, e04, r14 and e05).
- r14 and e05 ran commit `0fc9dc3`. The fresh clone was made at `d5eadd5`
  and fast-forwarded to `0fc9dc3` during release 1.0's route stage; the
  commit between changes no stage input, only the pending list, the record
  and a picture, which the sign-offs then read. Commit `f545b06`, after a
  review of the ECO's routing step, tightened that step's own checks and
  the Makefile. Its route stage, run again in the working build (run e06),
  gave the same wiring, guides and placement as e05 and the same netlist,
  DEF, SPEF and views, and e06's sign-off ended `SIGNOFF PASS` with 30
  passed. Release 1.0's stage scripts, constraints and RTL are unchanged
  since `v1.0`, and so are the Makefile's release 1.0 rules, apart from
  deleting the target of a failing recipe. Later commits change records and
  documents only (runs/README.rst, r14-e05 and e06).

## Release 1.1

Release 1.1 is release 1.0 with the RF trigger's edge mode, made as a
functional ECO as the requirements' section Verification and sign-off gives
for a change asked for as one:

- `make edge-src` copies release 1.0's RTL, bench, cases, model and memory
  models into `build/penpont_mkr_edge/src` and applies the patch set of
  `eco/trig_edge/` (RTL, model, bench, cases). Release 1.1's design
  description is `eco/trig_edge/design.json`.
- `make edge` synthesizes the patched RTL with release 1.0's synthesis
  script, then runs the ECO stage on release 1.0's `6_final.odb`, which make
  rebuilds from the frozen files: the new registers and their input cones
  copied from the patched netlist, placed in free sites beside their loads
  with every release 1.0 cell locked, each register on the clock leaf of its
  release 1.0 neighbour; the changed nets routed by the detailed router on
  the change's database, where every other net keeps its release 1.0
  wiring unless the router reroutes it (188 nets on e04); a timing read of every path; then release 1.0's final and views
  stages into `build/penpont_mkr_edge` (database, DEF, netlist, SPEF, GDS,
  LEF, Liberty SS and FF). doc/eco.rst gives the method.
- `signoff/penpont_mkr_edge.toml` includes the same locked limits, with a
  `[frozen]` table from release 1.0's final database that keeps ports,
  pins, pin order, outline and placement, and goals of no cell moved or
  removed and at most 2,511 cells added (the estimate of the run record).
- Release 1.0 holds no spare cells, so a metal-only change is not possible.
  The base layers change where the new cells and the fill around them
  stand, and the rerouted nets run on M2 to M7, so every mask of the block
  may change.
- The 22 new registers join no scan chain (doc/eco.rst, section Scan). Scan
  shift still passes through all eight chains, but the new logic gets no
  manufacturing test from scan and patterns for release 1.1 must treat the
  new registers as unknown sources.

Release 1.1's targets and results. Timing before is release 1.0's r13
sign-off, which equals r12; e04 is the ECO run in the working build
(commit `d5eadd5`, sign-off with the pending rows that `0fc9dc3` removed)
and e05 the same stage in the fresh clone of `make signoff` (runs/README.rst):

| item | limit or bound | result (e04; e05 gave the same) |
|---|---|---|
| logic cells added | at most 2,511 (goals) | 837: 22 registers, 808 cells copied from the patched netlist (the new registers' cones and the cones of the five remade read data bits), 7 flag gates |
| cells moved, removed, new master | 0 (goals) | 0, 0, 0 |
| fill and decap cells | | 1,248 gave way, 1,715 new |
| connections changed on release 1.0 cells | | 10 D pins: `res_flags[4:0]`, `apb_prdata[9:5]` (`scripts/netlist_diff.py`) |
| nets added | | 837, all routed |
| nets rerouted | | 1,357 nets whose wiring changed: 837 new; 332 release 1.0 nets whose pins changed, 5 of which (the old read data inputs, driver alone) lost their wiring; and 188 release 1.0 nets that the change did not touch but the router rerouted, 16 of them clock nets (`scripts/route_diff.py`, `runs/e04_route_other_nets.txt`) |
| release 1.0 nets with unchanged wiring | | 67,646 of 68,166 |
| setup slack, worst | no violation | +18.5 ps before, +19.5 ps after (func, SS) |
| hold slack, worst | no violation | +6.4 ps before, +6.1 ps after (FF) |
| routing, DRC | pass | 0 router markers, 0 rule violations; DRC 0 judged markers in the default draw and in `--seed 2` and `--seed 3` (17,475, 17,658 and 17,905 stock markers) |
| sign-off | `SIGNOFF PASS` | e05: `SIGNOFF PASS`, 29 passed; its release run `SIGNOFF PASS`, 30 passed. e06 (route stage of `f545b06`): `SIGNOFF PASS`, 30 passed. e04: every group passed but its two pending rows of e01, under which nothing failed any more; the rows were then removed |
| bench on the patched RTL | all pass | 19 of 19 items (12 runs, `edge` among them, and the same runs with probes); frame period 256, trigger latency 295 |
| bench on the synthesized and final netlists (gatesim) | all pass | 24 of 24 |
| coverage, design's bench | 90% | 99.6% lines, 99.4% branches |
| mutants, design's bench | 85% of all, 70% of control | 90% of 30, 95% of 20 (100% with the probes) |
| power, workload average (sign-off) | reported | 61.9 mW |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.5, 85.3, 93.7, 98.3 ps at SS |
| clk_rf insertion at the latest leaf | 350 ps | 304.3 ps at SS |
| skew per domain | 80 ps | rf 51.5 at SS, 41.3 at TT, 35.6 at FF; acq 17.0, dig 10.1, mem 61.2, pclk 8.3 at SS |
| clock sinks | | clk_rf 8,772 (17 new), pclk 338 (5 new) |
| SLVT share | 35% | 1.5% of 68,328 cells |
| idle to full standard-cell power | 15% | 4.42% (1.576 against 35.678 mW, TT) |
| scan shift, every chain | no mismatch | 8 of 8 chains |
| four-state reset simulation | pass | 28 passed |

e04's clock report and worst paths are
[runs/e04_clock_report.txt](runs/e04_clock_report.txt) and
[runs/e04_worst_paths.txt](runs/e04_worst_paths.txt), its netlist and
wiring diffs [runs/e04_netlist_diff.txt](runs/e04_netlist_diff.txt) and
[runs/e04_route_diff.txt](runs/e04_route_diff.txt). The first ECO run,
e01, ended `SIGNOFF FAIL` on equiv, rtl, frozen, routing and drc; e02 and
e03 were stopped with their routing passes unconverged; runs/README.rst
records what each showed and what changed.

## Release 1.0 targets and results

| target | limit | result | run |
|---|---|---|---|
| frame period, sustained run | 256 clk_rf cycles | 256 | r12 sign-off, bench `workload` |
| RF trigger latency | N + 44 = 300 cycles | 295, the same for every frame | r12 sign-off, bench `workload` |
| bench runs on RTL, synthesized and final netlists | all pass | bench 18 of 18 items (11 runs, and the same runs with probes); gatesim 22 of 22 | r12 sign-off |
| line and branch coverage | 90% | 99.5% lines, 99.2% branches | r12 sign-off |
| mutants, all modules | 26 of 30 | 27 of 30 by the design's bench, 30 of 30 with the probes | r12 sign-off |
| mutants, control logic | 14 of 20 | 19 of 20 by the design's bench, 20 of 20 with the probes | r12 sign-off |
| equivalence, RTL match, crossings, structure | pass | pass | r12 sign-off |
| cells at synthesis | about 50,000 planned | 62,162 (plan corrected to about 62,000) | r12 sign-off |
| placed cells | | 67,491 | r12, `scripts/cell_share.tcl` |
| die area | at most 24,362 um2 | 24,361 um2 (191.16 x 127.44 um) | r12 sign-off |
| starting utilization | 54% | 54.3%, 60.6% after routing | r12 |
| setup, both modes, every corner | no violation | +18.5 ps (func, SS) | r12 sign-off |
| hold, both modes, every corner | no violation | +6.4 ps (FF) | r12 sign-off |
| port skew | 5% of the period | pass | r12 sign-off |
| slew, capacitance, fanout, clock slew | Liberty, SDC and 60 ps at TT | pass | r12 sign-off |
| static IR drop | 3% per rail | 2.61% worst (VSS) | r12 sign-off |
| routing, LVS, placement, grid, macros | pass | pass | r12 sign-off |
| DRC | no class beyond a stock block's | pass, no judged marker | r12 sign-off |
| power, workload | reported | 61.9 mW (47.2 mW of it memories, estimate) | r12 sign-off |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.5, 85.3, 93.7, 98.3 ps at SS | r12, `scripts/clock_report.tcl` |
| clk_rf insertion at the latest leaf | 350 ps | 303.7 ps at SS, 225.5 at TT, 182.4 at FF | r12, `scripts/clock_report.tcl` |
| skew per domain | 80 ps | rf 51.3 at SS, 41.1 at TT, 35.4 at FF; acq 17.0, dig 10.1, mem 61.2, pclk 8.2 at SS | r12, `scripts/clock_report.tcl` |
| SLVT share | 35% of cells | 1.4% | r12, `scripts/cell_share.tcl` |
| idle to full standard-cell power | 15% | 4.41% (1.573 against 35.643 mW, TT) | r12, `scripts/power_ratio.sh` |
| scan shift through every chain | no mismatch | 8 of 8 chains, routed netlist, 11,088 bits | r12, `scripts/scan_shift.sh` |
| four-state reset simulation | no unknown control output | pass | r12, `scripts/reset_sim.sh` |

The clock report at every corner is
[runs/r12_clock_report.txt](runs/r12_clock_report.txt), and the worst setup
and hold path of each mode and corner is
[runs/r12_worst_paths.txt](runs/r12_worst_paths.txt).

## Power

The chip should budget the block's sustained full-load power. It comes from
the window of 2,048 clk_rf cycles of streaming frames that
`scripts/power_ratio.sh` takes for the idle-to-full ratio, at TT with the
routed netlist and SPEF (doc/integration.rst, section Power):

| condition | standard cells | memories (estimate) | block | run |
|---|---|---|---|---|
| release 1.0, full load, sustained | 35.643 mW | 33.455 mW | 69.098 mW | r12 power ratio |
| release 1.0, standby (RF_ON at 0) | 1.573 mW | 1.418 mW | 2.991 mW | r12 power ratio |
| release 1.0, whole workload run, average | 14.7 mW | 47.2 mW | 61.9 mW | r12 sign-off (`power_mw`) |
| release 1.1, full load, sustained | 35.678 mW | 33.455 mW | 69.134 mW | e04 power ratio |
| release 1.1, standby | 1.576 mW | 1.418 mW | 2.994 mW | e04 power ratio |
| release 1.1, whole workload run, average | | | 61.9 mW | e04 sign-off (`power_mw` 61.914) |

The sign-off's 61.9 mW is lower than the sustained 69.1 mW because its power
check averages over the whole workload run, of which frames stream for only
about a third (the resets, the table and configuration writes before the
stream, and the drain and counter reads after it fill the rest), so the
standard cells average 14.7 mW against 35.6 mW while frames stream. Its
memory share is higher (47.2 against 33.5 mW) because it adds the 3 mW per
memory that the specification's `power.macro_mw` states on top of the
memories' typical-only views, 33.0 mW for the 11 macros. All activity comes
from simulation without cell delays, so glitch power is not counted.

## RTL freeze

The RTL was frozen at commit `2861caa`. One change has been made since, in
commit `acb0b84`, for a failing test: the bench's check of the gate enable
table found that the record unit's busy flag held gates root and T open with
the channel off after a stop that discarded a frame, and `record_busy` no
longer counts held results (doc/design_review.rst, section Surviving
mutants). The die outline that 54% starting utilization gives from the
synthesized area at the freeze (8,123.5 um2 of cells and 4,233.7 um2 of
macros) is:

| item | width um | height um | area um2 |
|---|---|---|---|
| core | 184.68 | 123.12 | 22,738 |
| die (die_area_um2) | 191.16 | 127.44 | 24,361 |

## Open items and weaknesses

- The probes that catch mutants 6, 20, 26 and 103 run in an extra bench on
  the RTL only, because the design's bench must see the ports alone to run
  on the netlists. A release counts the design's bench, which catches 27 of
  30 and 19 of 20.
- That the alignment unit's busy flag covers held trace results, which the
  `record_busy` change relies on, rests on reading the RTL and on the bench;
  no assertion checks it.
- The DRC deck checks 52 of the die's 260 windows in each draw. Three draws
  each (default, `--seed 2`, `--seed 3`) on r10's, r12's and e04's GDS
  found no judged marker; windows that no draw picked were not checked.
- The memories' timing views are typical only, so slack through a macro,
  the macro power, the IR drop and the block's Liberty views are estimates.
  The GDS holds the memories as empty cells.
- The kit has no LVS deck: LVS traced metal and vias to the cells' pins and
  extracted no device. One RC rule set serves every corner.
- Power comes from zero-delay simulation, so glitch power is not counted.
  The power ratio uses one window of 2,048 clk_rf cycles and one seed per
  run, and the idle run loads no tables.
- The crossings check verifies structure only. Gray coding, pulse widths and
  data stability rest on the bench.
- The tree builder skips the ungated clk_rf net, whose 40 registers are
  brought into the window by the slew repair and the balance (design review
  CR-9). The branch wires are routed without a non-default rule (CR-3).
- The capture mode of scan (`test_mode` at 1, `scan_en` at 0) is not
  constrained, and no test patterns are handed over.
- Release 1.0's release run of r12 compared its record against run r10's
  figures, because a release run cannot write the record. `runs/signoff.csv`
  now holds release 1.0's rows from a full `--record` run on r12's database,
  which r13 and r13's release run matched, and release 1.1's rows from the
  full `--record` run of e04, which the clean checkout's run e05 wrote
  again with the same figures, and against which release 1.1's release run
  compared.

Release 1.1 adds these:

- The ECO is meant to repair timing and hold locally, and its stage has no
  repair step. No cell of release 1.0 may be
  moved or resized, and the ECO's runs had no negative slack after routing
  (e04: +19.5 ps setup and +6.1 ps hold at sign-off, +0.875 ps hold in the
  flow's own read), so the stage only reads every path and stops on a
  negative slack; a repair would have to size or add the ECO's own cells.
- The 22 new registers are not scan cells, so the new logic has no scan
  test, and capture patterns must treat them as unknown sources.
- The five remade read data bits leave their release 1.0 input cones in
  place, driving nothing, because the ECO removes no cell; they cost area
  and leakage only.
- The ECO is meant to route only the nets that it touches, and does not:
  the detailed router also rerouted 188 release 1.0 nets that the
  change did not touch (e04, `runs/e04_route_other_nets.txt`), 16 of them
  clock nets, among them the clk_rf branch nets `clk_rf_a`, `clk_rf_f` and
  `clk_rf_t` and the roots of clk_acq, clk_dig and clk_mem. The stage does
  not stop the router from ripping up a release 1.0 net, and its log does
  not say which marker moved each net. Their new wiring is checked by the
  sign-off like every net and the clock report still passes at every
  corner (clk_rf skew 51.5 ps at SS against 51.3 ps in r12), but their
  delays differ from release 1.0's, so release 1.1's timing views and SPEF
  replace release 1.0's everywhere. The earlier method, which held every
  other net as special wiring, rerouted more (e01: 867 held nets) and did
  not keep the spacing rules against them.
- The ECO's routing runs the global router again for every net, without
  release 1.0's layer adjustment of 0.25, to give the detailed router its
  guides; only detailed wiring that changed counts as rerouted.
  `scripts/route_diff.py` compares signal nets only (supply and special
  wiring are not compared, and the ECO changes no power grid) and reports
  counts without a limit that fails. The stage's own wiring check sees only
  that each changed net has wiring; opens within a net are left to the
  sign-off's routing check (0 of 69,003 nets open in e04 and e05).
- The ECO's routed database repeated byte for byte in e04 and e05 at 12
  threads and in the 8-thread trial on the same change database; other
  thread counts were not tried.
- The FFT's fourth and fifth delay lines are listed under `[[retimed]]` in
  release 1.1's configuration, because its rtl check left them unpaired on
  the first ECO run although their cells are release 1.0's (runs/README.rst,
  e01).
- The bench has no run in which the frame tag wraps at 2^16 between two
  frames of one stream, which the first-frame rule reads (tag not the last
  tag plus 1). The trace unit bench (`scripts/trace_unit.sh`) is release
  1.0's and does not drive the new ports.

## Hand-off

`make views` builds every hand-off item from the committed files into
`build/penpont_mkr/`. The final stage writes the database, DEF, netlist, SPEF
and GDS, and the views stage writes the LEF and the two Liberty views. None of
them is committed, since they are generated. The kit's memory macros have typical-only timing views and
abstracts without layout, so every figure that rests on them is an estimate.
Pins, supplies, clocks, budgets, resets and scan are described in
[doc/integration.rst](doc/integration.rst).

| item | file | used for | estimates and caveats |
|---|---|---|---|
| GDS | `build/penpont_mkr/6_final.gds` | layout of the block for the chip's stream-out | the 11 memories are empty cells named after their masters, to be replaced by the memories' layouts |
| netlist | `build/penpont_mkr/6_final.v` (synthesized: `1_synth.v`) | chip netlist, gate-level simulation | the memories are instances of the kit masters, simulated with the project's own models in `models/macros/` |
| SPEF | `build/penpont_mkr/6_final.spef` | parasitics of the block for chip timing | no, but one extraction with the kit's rule set serves SS, TT and FF |
| LEF | `build/penpont_mkr/penpont_mkr.lef` | abstract for placement and routing, pins on M4 and M5, supplies on M7, M1 to M7 obstructed | no |
| Liberty SS | `build/penpont_mkr/penpont_mkr_ss.lib` | timing model at SS 0.63 V 100 C, functional mode | yes, on every arc through a memory |
| Liberty FF | `build/penpont_mkr/penpont_mkr_ff.lib` | timing model at FF 0.77 V 0 C, functional mode | yes, on every arc through a memory |
| SDC, functional mode | `constraints/penpont_mkr_func.sdc` | block constraints, `scan_en` and `test_mode` at 0 | its memory derates (1.595 late at SS, 0.648 early at FF) stand in for missing corner views |
| SDC, scan shift mode | `constraints/penpont_mkr_shift.sdc` | block constraints, every clock at 100 MHz, `scan_en` and `test_mode` at 1 | as the functional mode |
| clock report | `runs/r12_clock_report.txt`, from `scripts/clock_report.tcl` | insertion and skew per domain at SS, TT and FF | no, apart from the memory clock pins' typical-only loads |
| worst paths | `runs/r12_worst_paths.txt` | worst setup and hold path per mode and corner | slack of paths through a memory |
| power | `runs/r12_power_ratio.txt`, `power_mw` in `runs/signoff.csv` | standby 1.573 mW and full load 35.643 mW of standard cells (4.41%), 61.9 mW for the block (TT, run r12) | yes, 47.2 mW of the 61.9 mW are the memories' typical-only views, and all activity is from zero-delay simulation |

The chip team's reference for pins, supplies, clocks, budgets, resets, scan,
power and macros is [doc/integration.rst](doc/integration.rst).

Release 1.1 hands over the same items from `build/penpont_mkr_edge/`
(`6_final.gds`, `6_final.v`, `6_final.spef`, `penpont_mkr.lef`,
`penpont_mkr_ss.lib`, `penpont_mkr_ff.lib`), built by `make edge`, with the
same SDC files, pins and outline; its clock report and worst paths are
`runs/e04_clock_report.txt` and `runs/e04_worst_paths.txt`, and its power in
the section Power above. e04's LEF is the same file as r13's, byte for
byte (`diff`), since the change keeps ports, pins and outline.

## Release 1.0

Release 1.0 of `penpont_mkr` is the commit tagged `v1.0`. Its design, flow
and constraints are those of commit `4880dc1`, from which run r12 rebuilt
every view; the later commits add records, documents and pictures only.

| item | result |
|---|---|
| `make signoff` from a clean checkout (run r12) | `SIGNOFF PASS`, 28 passed; own scripts 11 passed, 0 failed |
| `signoff run ... --release` on r12's database | `SIGNOFF PASS`, 29 passed |
| `make signoff` from a fresh clone with release 1.1 (run r14, commit `0fc9dc3`) | final database equal to r13's byte for byte; `SIGNOFF PASS`, 29 passed; own scripts pass |
| `signoff run ... --release` on r14's database | `SIGNOFF PASS`, 29 passed |
| closed | every target of the specification's limits, the clk_rf targets of the clock report, DRC with the memories as black boxes, the four surviving mutants (by the probes), scan stitching without synchronizers |
| open | the items of the section above |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `penpont_mkr.sv` is the top |
| `models/macros/` | behavioural models of the kit's memory macros, with the LEF's pins |
| `model/` | bit-exact reference model in Python and its self-check |
| `tb/` | top-level testbench, unit benches, reset and scan shift benches |
| `tests/` | case generators and the generated cases in `tests/cases/` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the Tcl flow: stage scripts in `flow/lib/`, block files in `flow/penpont_mkr/` |
| `scripts/` | the project's own checks (floorplan, clock report, cell share, power ratio, congestion map, reset and scan simulations) and the pin table and unit picture generators |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface manual, unit interfaces, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `eco/trig_edge/` | release 1.1's patch set and design description |

## Tools

The machine's `signoff` command is the project's sign-off and is required.
The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3 and GNU make, and reads the ASAP7 platform in place
from `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model check, the FFT and trace unit benches, the four-state reset
simulation, `signoff run signoff/penpont_mkr.toml --only
lock,design,bench,coverage,mutants`, release 1.1's patched sources with its
model check and `signoff run signoff/penpont_mkr_edge.toml --only
lock,design,bench`, the flow through global placement with
the floorplan check, `signoff run --early` on the placed database and the SLVT
share, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun only when its inputs change |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree with clock repair, routing, threshold-flavour ECO on the routed database (no rerouting), final database with netlist, SPEF and GDS, LEF and Liberty views |
| `make signoff` | rebuilds release 1.0 and the release 1.1 ECO from a clean checkout, then runs both sign-offs (release 1.1's with `--record`) and the project's own scripts on both (`scripts/signoff.sh`) |
| `make edge-src`, `make edge-synth`, `make edge-change`, `make edge-route`, `make edge` | release 1.1: patched copy of the sources, its synthesis, the ECO change on release 1.0's final database, the ECO routing with the count of nets whose wiring changed, and the timing read, final database and views in `build/penpont_mkr_edge` |
| `signoff run signoff/penpont_mkr_edge.toml` | the full sign-off of release 1.1 |
| `python3 scripts/eco_picture.py DEF CELLS NETS[,NETS] PNG` | picture of an ECO's added cells and rerouted wiring |
| `BEFORE=A.odb AFTER=B.odb openroad -python -exit scripts/route_diff.py` | signal nets whose wiring is the same, changed or new between two routed databases (`LIST=` writes the changed and new ones) |
| `python3 scripts/netlist_diff.py BEFORE.v AFTER.v` | instances and nets added and removed, and connections changed, between two netlists |
| `python3 scripts/worst_paths.py SIGNOFF_OUT RUN` | worst setup and hold path of each mode and corner from a sign-off run's timing reports |
| `bash scripts/power_ratio.sh NETLIST SPEF` | idle-to-full standard-cell power ratio from the bench's idle and workload runs on a netlist |
| `bash scripts/scan_shift.sh DATABASE` | scan shift through every chain of a placed or routed database |
| `openroad -exit scripts/clock_report.tcl` | insertion and skew, with `DB`, `CORNER` and `SPEF` set |
| `signoff run signoff/penpont_mkr.toml` | the full sign-off |

`build/` is a working folder and is not part of the repository.
