#!/bin/bash
# trace unit bench at N = 128, 256 and 512 against the reference model
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TRACE_UNIT_BUILD:-/var/cache/penpont_mkr/work_trace/unit}
frames=${TRACE_UNIT_FRAMES:-120}
mkdir -p "$build"

passed=0
failed=0

for n in 128 256 512; do
  objects="$build/n$n"
  rm -rf "$objects"
  if ! verilator --binary --timing -j 4 -Wno-fatal --x-assign unique --x-initial unique -GFFT_POINTS=$n \
      --top-module mkr_trace_tb -Mdir "$objects" "$root"/rtl/mkr_trace*.sv "$root/tb/unit/mkr_trace_tb.sv" \
      > "$build/build_$n.log" 2>&1; then
    echo "FAIL N=$n: bench build failed (see $build/build_$n.log)"
    failed=$((failed + 1))
    continue
  fi

  # two seeds, each with its own random power-up state of every register
  for seed in 1 2; do
    run="$build/n${n}_s$seed"
    rm -rf "$run"
    if ! python3 "$root/tb/unit/mkr_trace_check.py" generate --points $n --frames $frames --seed $seed \
        --output "$run" > "$run.generate.log" 2>&1; then
      echo "FAIL N=$n seed $seed: stimulus generation failed (see $run.generate.log)"
      failed=$((failed + 1))
      continue
    fi

    "$objects/Vmkr_trace_tb" +stimulus="$run/stimulus.txt" +log="$run/bench.log" \
        +verilator+rand+reset+2 +verilator+seed+$seed > "$run.sim.log" 2>&1
    if grep -q "^FAIL" "$run.sim.log" || ! grep -q "^DONE" "$run.sim.log"; then
      grep "^FAIL" "$run.sim.log" | sed "s/^FAIL /FAIL N=$n seed $seed: /"
      echo "FAIL N=$n seed $seed: bench did not finish cleanly (see $run.sim.log)"
      failed=$((failed + 1))
      continue
    fi

    python3 "$root/tb/unit/mkr_trace_check.py" check --points $n --output "$run" > "$run.check.log" 2>&1
    grep -E "^(FAIL|N=)" "$run.check.log" | sed "s/^/seed $seed /"
    result=$(grep -E "^RESULT " "$run.check.log" | tail -1)
    if [ -z "$result" ]; then
      echo "FAIL N=$n seed $seed: checker ended without a result (see $run.check.log)"
      failed=$((failed + 1))
      continue
    fi
    passed=$((passed + $(echo "$result" | sed -E 's/.*passed=([0-9]+).*/\1/')))
    failed=$((failed + $(echo "$result" | sed -E 's/.*failed=([0-9]+).*/\1/')))
  done
done

# four-state run, so that an unknown control output after reset is seen
run="$build/icarus"
rm -rf "$run"
if ! iverilog -g2012 -s mkr_trace_tb -o "$build/icarus.vvp" "$root"/rtl/mkr_trace*.sv "$root/tb/unit/mkr_trace_tb.sv" \
    > "$build/icarus_build.log" 2>&1; then
  echo "FAIL icarus: bench build failed (see $build/icarus_build.log)"
  failed=$((failed + 1))
elif ! python3 "$root/tb/unit/mkr_trace_check.py" generate --points 256 --frames 30 --seed 3 --output "$run" \
    > "$run.generate.log" 2>&1; then
  echo "FAIL icarus: stimulus generation failed (see $run.generate.log)"
  failed=$((failed + 1))
else
  vvp -n "$build/icarus.vvp" +stimulus="$run/stimulus.txt" +log="$run/bench.log" > "$run.sim.log" 2>&1
  python3 "$root/tb/unit/mkr_trace_check.py" check --points 256 --output "$run" > "$run.check.log" 2>&1
  grep -E "^(FAIL|N=)" "$run.check.log" | sed "s/^/icarus /"
  result=$(grep -E "^RESULT " "$run.check.log" | tail -1)
  if grep -q "^FAIL" "$run.sim.log" || ! grep -q "^DONE" "$run.sim.log" || [ -z "$result" ]; then
    grep "^FAIL" "$run.sim.log" | sed "s/^FAIL /FAIL icarus: /"
    echo "FAIL icarus: bench did not finish cleanly (see $run.sim.log)"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$result" | sed -E 's/.*passed=([0-9]+).*/\1/')))
    failed=$((failed + $(echo "$result" | sed -E 's/.*failed=([0-9]+).*/\1/')))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
