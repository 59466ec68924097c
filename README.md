# Penpont-MKR

Penpont-MKR is the time-correlated spectrum marker engine of a mixed-domain
oscilloscope's acquisition ASIC. It cuts the RF down-converter's I/Q stream
into 256-sample frames with 50% overlap, windows them, runs a streaming
radix-2^2 FFT, finds the peak and four user markers of every frame with their
level and phase, places analog and digital trigger events at their sample in
the frame, raises an RF trigger on a marker threshold and keeps a 256-frame
history of 256-bit records that is read over AXI4-Stream. It is one flat block,
`penpont_mkr`, in ASAP7 at 1.0625 GHz (SS 0.63 V 100 C), with 11 SRAM macros.

![Routed layout](doc/images/penpont_mkr_routed.png)

Routed layout of run r10 (see [runs](runs/README.rst)): overlap buffer and
window table on the west edge, delay lines on the south edge, twiddle tables
on the north edge, record banks in two pairs on the east edge, M5 to M7 power
straps with denser M5 straps over the macros. The routing usage per 5 um tile
and layer is in
[doc/images/penpont_mkr_congestion.png](doc/images/penpont_mkr_congestion.png)
(no tile over 62%), and the placed layout of run r05 in
[doc/images/penpont_mkr_place.png](doc/images/penpont_mkr_place.png).

**Status: not signed off.** The complete `signoff run` in both modes and at
every corner on the routed GDS of run r10 (flow of commit `cde0769`, RTL of
the freeze below) ended `SIGNOFF OPEN`: 27 checks passed and the one open
item is DRC rule M4.S.2, whose markers all lie inside the kit's own macro
abstracts and stand as a `tool:` row in `signoff/pending`. Timing, clocks,
electrical rules, IR drop, routing, LVS, equivalence and the bench on every
netlist pass. The project's own scripts pass except the clk_rf tree's own
insertion and skew targets. The figures below come from run r10 unless the
table names another run.

## RTL freeze

The RTL is frozen at commit `2861caa`: no file under `rtl/`, `models/` or
`design.json` has changed since, and every routed run is of that RTL. From
then on an RTL change needs a reason from a report, a review or a failing
test. The die outline that 54% starting utilization gives from the final
synthesized area (8,123.5 um2 of cells and 4,233.7 um2 of macros, 61,879
cells) is:

| item | width um | height um | area um2 |
|---|---|---|---|
| core | 184.68 | 123.12 | 22,738 |
| die (die_area_um2) | 191.16 | 127.44 | 24,361 |

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| frame period, sustained run | 256 clk_rf cycles | 256 | r10 sign-off, bench `workload` |
| RF trigger latency | N + 44 = 300 cycles | 295, the same for every frame | r10 sign-off, bench `workload` |
| bench runs on RTL, synthesized and final netlists | all pass | 11 of 11; gatesim 22 of 22 | r10 sign-off |
| line and branch coverage | 90% | 99.5% lines, 99.2% branches | r10 sign-off |
| mutants, all modules | 26 of 30 | 27 of 30 | r10 sign-off |
| mutants, control logic | 14 of 20 | 19 of 20 | r10 sign-off |
| equivalence, RTL match, crossings, structure | pass | pass | r10 sign-off |
| cells at synthesis | about 50,000 planned | 61,879 (plan corrected to about 62,000) | r10 sign-off |
| placed cells | | 67,586 | r10, `scripts/cell_share.tcl` |
| starting utilization | 54% | 54%, outline as above | r10 floorplan |
| setup, both modes, every corner | no violation | +18.0 ps (func, SS) | r10 sign-off |
| hold, both modes, every corner | no violation | +5.8 ps (FF) | r10 sign-off |
| port skew | 5% of the period | 26.8 ps worst | r10 sign-off |
| clock slew at TT | 60 ps | 43.9 ps worst | r10 sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | pass | r10 sign-off |
| static IR drop | 3% per rail | 2.61% worst (18.3 mV) | r10 sign-off |
| routing, LVS, placement, grid, macros | pass | pass | r10 sign-off |
| DRC | no class beyond a stock block's | M4.S.2 inside the kit's macro abstracts, 116 markers (open, `tool:`) | r10 sign-off |
| power, workload | reported | 62.2 mW | r10 sign-off |
| clk_rf insertion at regional gates | 120 ps | root 45, A 127, F 153, T 208 ps at SS; T 144 ps at TT; FF passes | r10, `scripts/clock_report.tcl` |
| clk_rf insertion at leaves | 350 ps | 422 ps at SS, 296 at TT, 226 at FF | r10, `scripts/clock_report.tcl` |
| skew per domain | 80 ps | rf 295 at SS, 215 at TT, 170 at FF; acq 19, dig 19, mem 54, pclk 11 at SS | r10, `scripts/clock_report.tcl` |
| SLVT share | 35% of cells | 1.3% | r10, `scripts/cell_share.tcl` |
| idle to full standard-cell power | 15% | 4.21% (1.500 against 35.642 mW, TT) | r10, `scripts/power_ratio.sh` |
| scan shift through every chain | no mismatch | 8 of 8 chains, routed netlist, 11,020 bits | r10, `scripts/scan_shift.sh` |
| four-state reset simulation | no unknown control output | 28 passed | `scripts/reset_sim.sh` |

## Open items

- DRC M4.S.2: all 116 markers lie inside the kit's own macro abstracts,
  where a 24 nm M4 signal pin stands 24 nm from a supply stripe of the same
  macro. No routing of the block takes part. It stands as a `tool:` row in
  `signoff/pending`. The deck sampled 52 of 260 windows, so other windows
  were not checked.
- The clk_rf tree misses its own targets: gates A, F and T at 127, 153 and
  208 ps against 120 and the latest leaf at 422 ps against 350 at SS, and
  295 ps of skew at SS against 80. These stand in `signoff/pending` under
  keys without a colon. Sign-off's own clock checks (port skew, clock slew)
  pass.
- Four mutants survive (6, 20, 26, 103). Each changes only power, a latency
  that the specification leaves free, or an overlap-buffer word that is never
  read before it is written again, so no port-level test can see them. This
  is a listed weakness of the bench.
- The idle-to-full power ratio comes from zero-delay simulation, so glitch
  power is not counted, and the idle run loads no tables. Each run is one
  window of 2,048 clk_rf cycles with one seed.
- The crossings check verifies structure only. Gray coding, pulse widths and
  data stability rest on the bench, and the STATUS copies of `cfg_window` and
  `cfg_pending` cross as plain bits that settle before the next transfer.
- `make signoff` has not been run end to end from a clean checkout. Run r10
  was built by `make views` from committed files through every stage, and a
  `make views` at commit `cde0769` on its build reran nothing.

## Hand-off

`make views` builds every hand-off item from the committed files into
`build/penpont_mkr/`. None of them is committed, since they are generated.

| item | file |
|---|---|
| GDS | `build/penpont_mkr/6_final.gds` |
| netlist | `build/penpont_mkr/6_final.v` (synthesized: `1_synth.v`) |
| parasitics | `build/penpont_mkr/6_final.spef` |
| abstract and timing views | `build/penpont_mkr/penpont_mkr.lef`, `penpont_mkr_ss.lib`, `penpont_mkr_ff.lib` |
| SDC, functional and scan shift modes | `constraints/penpont_mkr_func.sdc`, `constraints/penpont_mkr_shift.sdc` |
| clock report | `runs/r10_clock_report.txt`, from `scripts/clock_report.tcl` |
| worst paths per mode and corner | `runs/r10_worst_paths.txt` |
| idle-to-full power | 4.21%, from `scripts/power_ratio.sh` on the r10 netlist (`runs/r10_power_ratio.txt`) |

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
| `scripts/` | the project's own checks (floorplan, clock report, cell share, power ratio, congestion map, reset and scan simulations) |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface manual, unit interfaces, design review |
| `runs/` | table of runs and records of the runs that decided something |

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
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, `signoff run --early` on the placed database and the SLVT
share, and ends with a line `N passed, M failed`.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, each rerun only when its inputs change |
| `make cts`, `make route`, `make eco`, `make final`, `make views` | clock tree with clock repair, routing, threshold-flavour ECO on the routed database (no rerouting), final database with netlist, SPEF and GDS, LEF and Liberty views |
| `make signoff` | rebuilds everything from a clean checkout and runs `signoff run signoff/penpont_mkr.toml` and the project's own scripts (`scripts/signoff.sh`) |
| `bash scripts/power_ratio.sh NETLIST SPEF` | idle-to-full standard-cell power ratio from the bench's idle and workload runs on a netlist |
| `bash scripts/scan_shift.sh DATABASE` | scan shift through every chain of a placed or routed database |
| `openroad -exit scripts/clock_report.tcl` | insertion and skew, with `DB`, `CORNER` and `SPEF` set |
| `signoff run signoff/penpont_mkr.toml` | the full sign-off |

`build/` is a working folder and is not part of the repository.
