#!/usr/bin/env bash
# usage: scripts/power_ratio.sh [NETLIST [SPEF]]
set -euo pipefail
cd "$(dirname "$0")/.."

design="${DESIGN:-penpont_mkr}"
netlist="${1:-${NETLIST:-build/$design/6_final.v}}"
spef="${2:-${SPEF:-build/$design/6_final.spef}}"
# the functional SDC that the design's setup names (the wide derivative's is release 1.0's)
sdc="$(sed -n 's/^set sdc_func //p' "flow/$design/setup.tcl" 2>/dev/null)"
sdc="${sdc:-constraints/${design}_func.sdc}"
work="${POWER_BUILD:-build/power_ratio}"
idle_run="${IDLE_RUN:-+test=idle +seed=2}"
workload_run="${WORKLOAD_RUN:-+test=workload +seed=1}"
window_cycles="${WINDOW_CYCLES:-2048}"
limit_pct=15
share_min_pct=90
started=$(date +%s)

fail() {
  echo "power ratio: $*"
  echo "power ratio: FAIL"
  exit 1
}

# A figure that is missing or not a number stops the script, so that it never prints as zero.
figure() {
  local name=$1 pattern=$2 text=$3 source=$4 value
  value=$(awk -v name="$name" '{ for (i = 1; i < NF; i++) if ($i == name) print $(i + 1) }' <<< "$text")
  [[ "$value" =~ $pattern ]] || fail "no $name figure in $source"
  figure_value=$value
}
decimal='^[0-9]+\.[0-9]+$'
count='^[0-9]+$'

# inputs and tools
for file in "$netlist" "$spef" "$sdc" tb/penpont_mkr_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
for tool in verilator openroad python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the ASAP7 cells cannot be found"
period_ps=$(awk '/create_clock -name clk_rf/ {for (i = 1; i <= NF; i++) if ($i == "-period") print $(i + 1)}' "$sdc")
[[ "$period_ps" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no clk_rf period in $sdc"
window_ps=$(awk -v cycles="$window_cycles" -v period="$period_ps" 'BEGIN { printf "%d", cycles * period + 0.5 }')
# the bench runs clk_rf at 941 ps unless told otherwise
period_ns=$(awk -v period="$period_ps" 'BEGIN { printf "%g", period / 1000 }')
mkdir -p "$work"

# gate-level bench
python3 scripts/cell_models.py "$work/cells_kit.v" > /dev/null || fail "cell models not written"
python3 scripts/power_ratio_cells.py "$work/cells_kit.v" "$work/cells.v" > /dev/null || fail "sequential models not written"
# fill, decap and tap cells have no ports and no model
grep -vE '^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\);' "$netlist" > "$work/netlist.v"
sources=("$work/cells.v" models/macros/*.sv "$work/netlist.v" tb/penpont_mkr_tb.sv scripts/power_window.sv)
stamp=$( (verilator --version; cat "$0" "${sources[@]}") | sha1sum | cut -d ' ' -f 1)
if [ ! -x "$work/obj/bench" ] || [ "$(cat "$work/bench.stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj" "$work/bench.stamp"
  # Unoptimized C++ builds in about a quarter of the time at -Os, and the traced runs wait on the VCD cutter anyway.
  # Names of the netlist's own nets and cells begin with an underscore, which the trace leaves out by default.
  verilator --binary --timing --trace --trace-underscore -j 3 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module penpont_mkr_tb -Mdir "$work/obj" -o bench "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "bench build failed, see $work/build.log"
  echo "$stamp" > "$work/bench.stamp"
fi

# runs, each dumped from its steady phase and cut to the window as it runs
for run in idle workload; do
  plusargs="$idle_run"
  [ "$run" = workload ] && plusargs="$workload_run"
  pipe="$work/$run.pipe"
  rm -f "$pipe" "$work/$run.vcd"
  mkfifo "$pipe"
  # The simulator opens its dump without blocking, which fails on a pipe with no reader. The shell holds the pipe
  # open across the run, so neither side waits for the other, and closes it after the run to end the cutter.
  exec 3<> "$pipe"
  python3 scripts/power_vcd_window.py "$pipe" "$work/$run.vcd" "$window_ps" penpont_mkr_tb.dut \
    > "$work/$run.window.log" 2>&1 3>&- &
  cutter=$!
  simulated=1
  # shellcheck disable=SC2086
  "$work/obj/bench" $plusargs +period_ns="$period_ns" +power_vcd="$pipe" +power_window_ps="$window_ps" \
    > "$work/$run.sim.log" 2>&1 3>&- || simulated=0
  exec 3>&-
  cut=1
  wait "$cutter" || cut=0
  rm -f "$pipe"
  [ "$simulated" = 1 ] || fail "$run run ($plusargs) stopped, see $work/$run.sim.log"
  grep -q "^BENCH PASS" "$work/$run.sim.log" && ! grep -q "BENCH FAIL" "$work/$run.sim.log" \
    || fail "$run run ($plusargs) failed its checks, see $work/$run.sim.log"
  [ "$cut" = 1 ] || fail "$run window not cut: $(cat "$work/$run.window.log")"
done

# link events inside the idle window
log="$work/idle.sim.log"
result=$(grep "^WINDOW " "$log" || true)
[ "$(wc -l <<< "$result")" = 1 ] && [ -n "$result" ] || fail "no single WINDOW line in $log"
figure from_ps "$count" "$result" "$log"; events_from=$figure_value
figure length_ps "$count" "$result" "$log"; events_length=$figure_value
figure acq_events "$count" "$result" "$log"; acq_events=$figure_value
figure dig_events "$count" "$result" "$log"; dig_events=$figure_value
figure acq_offering '^[01]$' "$result" "$log"; acq_offering=$figure_value
figure dig_offering '^[01]$' "$result" "$log"; dig_offering=$figure_value
figure from "$count" "$(grep -o 'copied from [0-9]* ps' "$work/idle.window.log")" "$work/idle.window.log"
[ "$events_from" = "$figure_value" ] && [ "$events_length" = "$window_ps" ] \
  || fail "the bench counted events from $events_from ps for $events_length ps, the window is $figure_value ps for $window_ps ps"
[ "$acq_events" -gt 0 ] && [ "$dig_events" -gt 0 ] \
  || fail "a link took no event in the idle window ($acq_events analog, $dig_events digital), see $log"
[ "$acq_offering" = 1 ] && [ "$dig_offering" = 1 ] \
  || fail "events were no longer offered at the end of the idle window (analog $acq_offering, digital $dig_offering)"
acq_rate=$(awk -v n="$acq_events" -v t="$window_ps" 'BEGIN { printf "%.1f", n * 1e6 / t }')
dig_rate=$(awk -v n="$dig_events" -v t="$window_ps" 'BEGIN { printf "%.1f", n * 1e6 / t }')

# power of each window at the typical corner, both at once
runs=(idle workload)
pids=()
for run in "${runs[@]}"; do
  NETLIST="$netlist" SPEF="$spef" VCD="$work/$run.vcd" SCOPE=penpont_mkr_tb/dut \
    openroad -no_splash -exit scripts/power_ratio.tcl > "$work/$run.power.log" 2>&1 &
  pids+=($!)
done
for i in 0 1; do
  wait "${pids[$i]}" || fail "power analysis failed, see $work/${runs[$i]}.power.log"
done

# verdict
passed=0
failed=0
judge() {
  if awk "BEGIN { exit !($1) }"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
}

echo "power ratio: $netlist with $spef, TT corner, $sdc, propagated clocks, clk_rf at $period_ns ns in the bench"
declare -A power memories block macros
for run in "${runs[@]}"; do
  log="$work/$run.power.log"
  result=$(grep "^POWER " "$log" || true)
  [ "$(wc -l <<< "$result")" = 1 ] && [ -n "$result" ] || fail "no single POWER line in $log"
  figure stdcell_mw "$decimal" "$result" "$log"; power[$run]=$figure_value
  figure macro_mw "$decimal" "$result" "$log"; memories[$run]=$figure_value
  figure block_mw "$decimal" "$result" "$log"; block[$run]=$figure_value
  figure macros "$count" "$result" "$log"; macros[$run]=$figure_value
  figure annotated_pins "$count" "$result" "$log"; annotated=$figure_value
  figure pins "$count" "$result" "$log"; pins=$figure_value
  [ "$pins" -gt 0 ] || fail "no pin counted in $log"
  awk -v m="${memories[$run]}" 'BEGIN { exit !(m > 0) }' || fail "no memory power in $log"
  figure from "$count" "$(grep -o 'copied from [0-9]* ps' "$work/$run.window.log")" "$work/$run.window.log"
  window_start=$figure_value
  share=$(awk -v a="$annotated" -v p="$pins" 'BEGIN { printf "%.1f", 100 * a / p }')
  judge "$share >= $share_min_pct"
  printf '%-9s %8.3f mW standard cells, window %d to %d ps (%d clk_rf cycles), %s%% of %d pins annotated (at least %d%%): %s\n' \
    "$run" "${power[$run]}" "$window_start" "$((window_start + window_ps))" "$window_cycles" "$share" "$pins" \
    "$share_min_pct" "$verdict"
done
for run in "${runs[@]}"; do
  printf '%-9s %8.3f mW memories (%d macros, typical-only views, estimate), %.3f mW block\n' \
    "$run" "${memories[$run]}" "${macros[$run]}" "${block[$run]}"
done
ratio=$(awk -v i="${power[idle]}" -v w="${power[workload]}" 'BEGIN { printf "%.2f", (w > 0 ? 100 * i / w : 1000) }')
judge "$ratio <= $limit_pct"
printf 'ratio     %8.2f%% idle to workload, limit %d%%: %s\n' "$ratio" "$limit_pct" "$verdict"
printf 'events    %d analog (%s per us) and %d digital (%s per us) dropped in the idle window, offered to its end\n' \
  "$acq_events" "$acq_rate" "$dig_events" "$dig_rate"
echo "runtime $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
