#!/usr/bin/env bash
# the sign-off command on the final database, then the project's own scripts; a failure of one does not stop the others
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
build="${BUILD:-build/penpont_mkr}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "== $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass, $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL, $(( $(date +%s) - start )) s"
  fi
}

step "sign-off, every group in both modes" signoff run signoff/penpont_mkr.toml -D build="$build" -j "$threads"
step "reference model" python3 model/check_model.py
step "fft unit bench" bash scripts/fft_unit.sh
step "trace unit bench" bash scripts/trace_unit.sh
step "four-state reset simulation" bash scripts/reset_sim.sh
step "scan shift through every chain of the routed netlist" bash scripts/scan_shift.sh "$build/6_final.odb"
for corner in ss tt ff; do
  step "clock report at $corner" env DB="$build/6_final.odb" CORNER=$corner SPEF="$build/6_final.spef" \
    openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization" env DB="$build/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio" bash scripts/power_ratio.sh "$build/6_final.v" "$build/6_final.spef"

if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
