#!/usr/bin/env bash
# usage: scripts/reset_sim.sh [file.sv ...]
# Each file given replaces the file of the same name in rtl/, to show that the check fails on a bad design.
set -euo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$repo/build/reset_sim}"

command -v iverilog >/dev/null || { echo "FAIL iverilog is not installed"; exit 1; }
command -v vvp >/dev/null || { echo "FAIL vvp is not installed"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL FLOW_HOME is not set, so the ASAP7 cell models cannot be found"; exit 1; }
for file in "$@"; do
  [ -f "$file" ] || { echo "FAIL $file does not exist"; exit 1; }
  [ -f "$repo/rtl/$(basename "$file")" ] || { echo "FAIL $file replaces no file in rtl/"; exit 1; }
done

# the clock gate cell and the primitive it uses
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for cell in "${cells[@]}"; do
  [ -f "$cell" ] || { echo "FAIL $cell does not exist"; exit 1; }
done

sources=()
for file in "$repo"/rtl/*.sv; do
  for replacement in "$@"; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && file="$replacement"
  done
  sources+=("$file")
done

mkdir -p "$build"

# icarus reports the specify blocks of the cell models as unsupported and skips them
if ! iverilog -g2012 -s x_reset_tb -o "$build/x_reset_tb.vvp" \
    "$repo/tb/x_reset_tb.sv" "${sources[@]}" "$repo"/models/macros/*.sv "${cells[@]}" \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$build/compile.log" || true
  echo "FAIL the reset simulation does not compile"
  exit 1
fi

vvp -n "$build/x_reset_tb.vvp" | tee "$build/sim.log"

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1 || true)"
if [ -z "$summary" ]; then
  echo "FAIL the reset simulation ended without a result"
  exit 1
fi
if [ "$(echo "$summary" | awk '{print $3}')" != 0 ]; then
  exit 1
fi
