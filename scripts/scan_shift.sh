#!/usr/bin/env bash
# scan shift through every chain of a placed or routed database, in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

database="${1:-build/penpont_mkr/6_final.odb}"
work="${SCAN_BUILD:-build/scan_shift}"
mkdir -p "$work"
if [ ! -f "$database" ]; then
  echo "scan shift: $database is missing"
  echo "0 passed, 1 failed"
  exit 1
fi

DB="$database" NETLIST="$work/netlist.v" openroad -no_splash -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { echo "scan shift: netlist not written, see $work/netlist.log"; echo "0 passed, 1 failed"; exit 1; }
python3 scripts/scan_chains.py "$work/netlist.v" "$work/chains.svh" 8 \
  || { echo "scan shift: chains could not be traced"; echo "0 passed, 1 failed"; exit 1; }
python3 scripts/cell_models.py "$work/cells.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb \
  "$work/cells.v" models/macros/*.sv "$work/netlist.v" tb/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "scan shift: build failed"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$work/scan_shift.vvp" | tee "$work/run.log"
grep -q "^8 passed, 0 failed" "$work/run.log"
