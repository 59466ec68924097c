# Penpont-MKR

Penpont-MKR is the time-correlated spectrum marker engine of a mixed-domain
oscilloscope's acquisition ASIC. It cuts the RF down-converter's I/Q stream
into 256-sample frames with 50% overlap, windows them, runs a streaming
radix-2^2 FFT, finds the peak and four user markers of every frame with their
level and phase, places analog and digital trigger events at their sample in
the frame, raises an RF trigger on a marker threshold and keeps a 256-frame
history of 256-bit records that is read over AXI4-Stream. It is one flat block,
`penpont_mkr`, in ASAP7 at 1.0625 GHz (SS 0.63 V 100 C), with 11 SRAM macros.
Release 1.1 adds an edge mode to the RF trigger (CFG_TRIG_EN bits 9:5), made as
a functional ECO on release 1.0's routed database (doc/eco.rst). Release 1.2,
the 1200 speed grade, is release 1.1's function with clk_rf at 1.2 GHz
(833.3 ps) in a new layout of its own (doc/grade_1200.rst).

<img src="doc/images/penpont_mkr_1200_units.png" alt="1200 speed grade layout, standard cells by unit" width="500">

The 1200 speed grade (run g05), standard cells by unit and memories outlined.
Release 1.0's layout is in `doc/images/penpont_mkr_units.png` and release
1.1's added cells and new wiring in `doc/images/penpont_mkr_edge_eco.png`.

## Status

**Release 1.2, the 1200 speed grade, is not signed off.** Its layout meets
the period and every target but one slew limit: run g05 (`make signoff` in a
fresh clone at `a086c63`) ended `SIGNOFF FAIL` with 27 checks passed, on
`electrical` (13 loads of one net at 326 ps of slew at FF against 320 ps)
and `record` (no recorded row yet). The repair of that net is open (see
Release 1.2), and both rows stand in `signoff/pending`. Releases 1.0 and 1.1
were rebuilt in the same clone (r15, e07) with the same final netlists, DEF
and SPEF as their releases.

Releases 1.0 and 1.1 are signed off, and only a run that ends `SIGNOFF PASS`
counts as signed off. Closed in both are every target of the specification's
limits, the clock report's clk_rf targets, DRC with the memories as black
boxes, the four surviving mutants (by the probes) and scan chains that run
through no synchronizer.

- Release 1.0 was released at commit `45ca5cb`. Its RTL, constraints and flow
  are those of `4880dc1`, where run r12 (`make signoff` from a clean checkout)
  built every view and signed it off.
- Release 1.1 was released at commit `e05e663`, signed off by run e05 (`make
  signoff` of both releases in a fresh clone at `0fc9dc3`) and by e06 (its
  route stage and sign-off again at `f545b06`). Release 1.0's RTL,
  constraints and stage scripts are the same there as at `45ca5cb`.

e04 is release 1.1's ECO in the working build, which e05 repeated byte for
byte. Every run is recorded in [runs/README.rst](runs/README.rst).

| target | limit | release 1.0 (r12, `4880dc1`) | release 1.1 (e04, `d5eadd5`) |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | 28 passed, release run 29; r14 (`0fc9dc3`) 29 | e05 29, its release run 30; e06 30 |
| frame period, sustained run | 256 clk_rf cycles | 256 | 256 |
| RF trigger latency | N + 44 = 300 cycles | 295, the same for every frame | 295 |
| bench on the RTL | all pass | 18 of 18 items (11 runs) | 19 of 19 (12 runs, `edge` among them) |
| gatesim, synthesized and final netlists | all pass | 22 of 22 | 24 of 24 |
| line, branch coverage | 90% | 99.5%, 99.2% | 99.6%, 99.4% |
| mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 (all with the probes) | 90% of 30, 95% of 20 (100% with the probes) |
| cells at synthesis | about 50,000 planned | 62,162 (plan corrected to about 62,000) | 62,120 |
| placed cells | | 67,491 | 68,328 |
| die area | at most 24,362 um2 | 24,361 um2 (191.16 x 127.44 um) | the same |
| utilization | 54% at the start | 54.3%, 60.6% after routing | 60.9% after routing |
| setup, both modes, every corner | no violation | +18.5 ps (func, SS) | +19.5 ps (func, SS) |
| hold, both modes, every corner | no violation | +6.4 ps (FF) | +6.1 ps (FF) |
| static IR drop | 3% per rail | 2.61% (VSS) | pass |
| DRC | no class beyond a stock block's | no judged marker in three draws | no judged marker in three draws |
| equivalence, RTL match, crossings, structure, port skew, electrical, routing, LVS, placement, grid, macros | pass | pass | pass |
| power, workload average | reported | 61.9 mW (47.2 mW memories, estimate) | 61.9 mW |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.5, 85.3, 93.7, 98.3 ps at SS | the same |
| clk_rf insertion at the latest leaf | 350 ps | 303.7 ps at SS, 225.5 at TT, 182.4 at FF | 304.3 ps at SS |
| skew per domain | 80 ps | rf 51.3 at SS, 41.1 at TT, 35.4 at FF; acq 17.0, dig 10.1, mem 61.2, pclk 8.2 at SS | rf 51.5, 41.3, 35.6; pclk 8.3; others the same |
| SLVT share | 35% of cells | 1.4% | 1.5% |
| idle to full standard-cell power | 15% | 4.41% (1.573 against 35.643 mW, TT) | 4.42% (1.576 against 35.678 mW) |
| scan shift, every chain | no mismatch | 8 of 8 chains, 11,088 bits | 8 of 8 chains |
| four-state reset simulation | no unknown control output | pass | pass (28) |
| ECO cells added, moved, removed | at most 2,511, 0, 0 | | 837 (22 registers, 808 copied cone cells, 7 flag gates), 0, 0 |
| ECO nets with new wiring | | | 1,357: 837 new, 332 whose pins changed, 188 untouched but rerouted |

## Open items and weaknesses

Release 1.0:

- The probes that catch mutants 6, 20, 26 and 103 run on the RTL only, and a release counts the design's bench.
- That the alignment unit's busy flag covers held trace results (the `record_busy` change of `acb0b84`) rests on the RTL and the bench, with no assertion.
- DRC checks 52 of 260 windows per draw. Three draws on r10's, r12's and e04's GDS judged no marker, and windows that no draw picked were not checked.
- The memories have typical-only timing views, so their slack, power, the IR drop and the Liberty views are estimates, and the GDS holds them as empty cells.
- The kit has no LVS deck, so LVS extracted no device. One RC rule set serves every corner.
- Power comes from zero-delay simulation, and the power ratio from one window and one seed, with no tables in the idle run.
- The crossings check verifies structure only. Gray coding, pulse widths and data stability rest on the bench.
- The tree builder skips the ungated clk_rf net (design review CR-9), and the branch wires have no non-default rule (CR-3).
- Scan capture is not constrained, and no test patterns are handed over.
- r12's release run compared its record against r10's figures. `runs/signoff.csv` now holds rows from `--record` runs on r12 and e04.

Release 1.1 (doc/eco.rst, section Known limits):

- The ECO stage has no timing repair step and stops on a negative slack.
- The 22 new registers are not scan cells, so the new logic has no scan test.
- The five remade read data bits leave their old cones placed and unused.
- The router rerouted 188 release 1.0 nets that the change did not touch, 16 of them clock nets, so release 1.1's timing views and SPEF replace release 1.0's.
- The ECO's global route gives every net new guides, `scripts/route_diff.py` compares signal nets only, and opens are left to the sign-off.
- The routed database repeated byte for byte at 12 and 8 threads only.
- The cells_added goal of 2,511 is three times the 837 logic cells that the check counts.
- The FFT's fourth and fifth delay lines stand under `[[retimed]]`, which release 1.1's database does not need (see the entry's comment).
- No bench run wraps the frame tag within a stream, and the trace unit bench does not drive the new ports.

## Release 1.2, 1200 speed grade

`make DESIGN=penpont_mkr_1200 views` builds the grade into
`build/penpont_mkr_1200` from release 1.1's patched sources, with logic mapped
to LVT, release 1.0's floorplan, pins, grid and clock structure, and double
spacing on the clk_rf trunk and branch nets. Its limits are the
specification's `signoff/penpont_mkr_1200.limits.toml`, its configuration
`signoff/penpont_mkr_1200.toml` and its constraints
`constraints/penpont_mkr_1200_func.sdc` and `_shift.sdc`. The plan, the
classes of failing paths at 833 ps and the reasons for each fix are in
doc/grade_1200.rst, and its review is doc/design_review.rst, SG-1 to SG-5
and GR-1 to GR-4.

| target | limit | result | run |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 27 passed; failed `electrical` and `record` | g05 sign-off |
| setup, both modes, every corner | no violation | +13.7 ps (func, SS) | g05 sign-off |
| hold, both modes, every corner | no violation | +6.8 ps (FF) | g05 sign-off |
| slew | Liberty and SDC limits | 13 loads of `net3550` at up to 326.4 ps at FF, limit 320 | g05 sign-off |
| frame period, trigger latency | 256, exactly 295 (at most 300) cycles | 255.9, 295 | g05 sign-off |
| bench, gatesim, coverage | all pass, 90% | 19 of 19, 24 of 24, 99.6% lines and 99.4% branches | g05 sign-off |
| mutants, all and control | 26 of 30, 14 of 20 | 100%, 100% | g05 sign-off |
| equivalence, RTL match, crossings, structure, routing, LVS, DRC, placement, grid, macros | pass | pass (DRC: no judged marker in the default draw) | g05 sign-off |
| die area, aspect | at most 26,000 um2, 1.49 to 1.51 | 24,361 um2 (191.16 x 127.44 um), 1.500 | g05 sign-off |
| starting utilization | 54% | 54.5%, 60.5% after routing | g05 floorplan check |
| pin sides and order | release 1.0's | 315 pins in release 1.0's order | g05 floorplan check |
| static IR drop | 3% per rail | 2.65% | g05 sign-off (estimate before routing 2.69%, `scripts/ir_estimate.tcl` on g04) |
| power, workload average | reported | 63.9 mW (48.0 mW memories, estimate) | g05 sign-off |
| clk_rf insertion at gates root, A, F, T | 120 ps | 31.6, 85.0, 90.8, 91.0 ps at SS | g05 clock report |
| clk_rf insertion at the latest leaf | 350 ps | 304.6 ps at SS, 226.5 at TT, 183.2 at FF | g05 clock report |
| skew per domain | 80 ps | rf 50.2 at SS, 41.7 at TT, 36.6 at FF; acq 20.0, dig 16.9, mem 61.7, pclk 9.1 at SS | g05 clock report |
| SLVT share | 35% of cells | 0.2% (113 of 66,841) | g05 `scripts/cell_share.tcl` |
| idle to full standard-cell power | 15% | 4.08% (1.677 against 41.095 mW, TT) | g05 `scripts/power_ratio.sh` |
| scan shift, every chain | no mismatch | 8 of 8 chains | g05 `scripts/scan_shift.sh` |
| trunk rule | double spacing | 5 trunk nets and 21 delay chains, 193 um, 385 um of extra track length | g05 `scripts/ndr_report.py` |

Sustained full-load power, from the power ratio's window of 2,048 clk_rf
cycles at TT (run g05), is 78.7 mW for the block: 41.1 mW of standard cells
and 37.6 mW of memories (estimate), against the sign-off's workload average
of 63.9 mW, which averages over the whole workload run with frames streaming
for about a third of it.

Open in release 1.2:

- `electrical`: one placement buffer drives 78 loads, 13 of them over the
  FF slew limit by up to 6.4 ps. An ECO stage of the grade's own split the
  net behind a second buffer (commits `93e9ba6` to `e6684fd`), and its
  router stopped three times: out of memory beside two release runs, then
  twice with DRT-1231 on a flip-flop's SE pin beside the new buffer, once
  with the neighbours' nets routed again and once with the buffer padded.
  The flow keeps the common ECO stage, so `make signoff` rebuilds g05, and
  the repair is open (runs/README.rst, g06). The next attempts are routing
  the reported pin's net again, as the router's own advice for DRT-1231
  goes, or a slew margin at FF in the route stage's repair.
- `record`: `runs/signoff.csv` has no row of the grade until its
  `--record` run on the final database.
- The grade's release run, the release runs of 1.0 and 1.1 on r15 and e07,
  and `make signoff` to its end have not been run.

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
| clock report, worst paths | `runs/r12_*.txt`, `runs/e04_*.txt`, `runs/g05_*.txt` | |

## Documents

`doc/` holds the specification (`spec.rst`), the interface manual
(`interface.rst`), the unit interfaces (`units.rst`), the integration notes
for pins, clocks, budgets and power (`integration.rst`), the design review
(`design_review.rst`), the ECO method (`eco.rst`) and the 1200 speed grade
(`grade_1200.rst`). `runs/` holds the run
records, `eco/trig_edge/` release 1.1's patch set and `signoff/` the sign-off
configurations and limits.
