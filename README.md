# Penpont-MKR

Penpont-MKR is the time-correlated spectrum marker engine of a mixed-domain
oscilloscope's acquisition ASIC. It cuts the RF down-converter's I/Q stream
into 256-sample frames with 50% overlap, windows them, runs a streaming
radix-2^2 FFT, finds the peak and four user markers of every frame with their
level and phase, places analog and digital trigger events at their sample in
the frame, raises an RF trigger on a marker threshold and keeps a 256-frame
history of 256-bit records that is read over AXI4-Stream. It is one flat block,
`penpont_mkr`, in ASAP7 at 1.0625 GHz (SS 0.63 V 100 C), with 11 SRAM macros.

![Placed layout](doc/images/penpont_mkr_place.png)

Placed layout of run r05 (see [runs](runs/README.rst)):
overlap buffer and window table on the west edge, delay lines on the south
edge, twiddle tables on the north edge, record banks in two pairs on the east
edge, M5 to M7 power straps.

**Status: not signed off.** The design is complete at full size, its bench
passes, and CI repeats synthesis, floorplan, power grid, scan insertion and
placement on every landing. The block has been routed once to a final
database and GDS (run r08, RTL of commit `484c5b8`), with no router marker,
but no complete `signoff run` has been made, and the sign-off timing checks
that were run on it found misses (see below). The figures come from the runs
named in the table.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| frame period, sustained run | 256 clk_rf cycles | 256 | bench `workload` (signoff bench check) |
| RF trigger latency | N + 44 = 300 cycles | 295, the same for every frame | bench `workload` |
| bench runs | all pass | 11 of 11 | signoff `--only design,bench` |
| line and branch coverage | 90% | passes | signoff `--only coverage` |
| mutants, all modules | 26 of 30 | 27 of 30 | signoff `--only mutants` |
| mutants, control logic | 14 of 20 | 19 of 20 | signoff `--only mutants` |
| cells at synthesis | about 50,000 planned | 61,890 (plan corrected to about 62,000) | r05 synthesis |
| starting utilization | 54% | 54%, core 184.7 x 123.1 um, die 191.2 x 127.4 um (3:2) | r05 floorplan |
| clk_rf setup WNS at placement, SS, func | -47 ps (trial) | -11.4 ps | r05 placement |
| setup WNS at placement, SS, shift | -47 ps (trial) | met on every clock | r05 placement |
| floorplan and scan targets | all | 23 of 23 | r05, `scripts/check_floorplan.tcl` |
| scan shift through every chain | no mismatch | 8 of 8 chains, placed netlist | r05, `scripts/scan_shift.sh` |
| clk_rf setup WNS after the clock tree, SS | 0 | -13.2 ps (hold +9.3 ps at SS and FF) | r06 clock tree |
| clk_rf insertion at regional gates | 120 ps | root 42, A 121, F 148, T 208 ps | r06, `scripts/clock_report.tcl` |
| clk_rf insertion at leaves | 350 ps | 463 ps | r06, `scripts/clock_report.tcl` |
| skew per domain | 80 ps | 13 (acq), 13 (dig), 27 (pclk), 74 (mem), 342 (rf) | r06 |
| SLVT share | 35% of cells | 1.1% | r05, `scripts/cell_share.tcl` |
| idle to full standard-cell power | 15% | not measured yet | |
| static IR drop | 3% per rail | not measured yet | |
| setup and hold, both modes, SS and FF, routed | no violation | flow report +22.2 ps setup, +0.95 ps hold; sign-off saw one 3.3 ps hold miss at FF | r08 |
| routing markers | 0 | 0 | r08, `signoff --only routing` |
| port skew on clk_rf | 47 ps | 60 ps | r08, sign-off timing |
| clock slew at TT | 60 ps | 108 ps on 65 pins | r08, sign-off timing |
| DRC, LVS | clean | not run | |

## Open items

- No complete `signoff run`: DRC, LVS, equivalence, crossings, gate-level
  simulation, power and IR have not been run on the routed block.
- Sign-off timing on the routed block (r08): one hold miss of 3.3 ps at FF,
  clk_rf port skew 60 ps against 47, clock slew at TT 108 ps against 60. The
  tie-cell slew fix and the macro clock buffers came after r08 and are not
  routed yet.
- The clk_rf trunk misses its insertion budgets (gates A, F and T at 121,
  148 and 208 ps against 120, leaves at 463 ps against 350) and clk_rf skew
  is 342 ps against 80 (run r06). These stand in `signoff/pending`.
- The worst placed clk_rf path is the CORDIC iteration of the trace unit
  (-11.4 ps in run r05).
- The idle-to-full power ratio is not measured; the script is not written.
- The scan shift simulation has run on the placed netlist only.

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
| `scripts/` | the project's own checks (floorplan, clock report, cell share, reset and scan simulations) |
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
| `make cts`, `make route`, `make final`, `make views` | clock tree, routing, final database with GDS, LEF and Liberty views |
| `bash scripts/scan_shift.sh DATABASE` | scan shift through every chain of a placed or routed database |
| `openroad -exit scripts/clock_report.tcl` | insertion and skew, with `DB`, `CORNER` and `SPEF` set |
| `signoff run signoff/penpont_mkr.toml` | the full sign-off |

`build/` is a working folder and is not part of the repository.
