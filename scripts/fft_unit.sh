#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FFT_UNIT_BUILD:-/var/cache/penpont_mkr/work_fft/unit}
mkdir -p "$build"

passed=0
failed=0

# committed vectors must match a fresh run of the generator
rm -rf "$build/cases"
if python3 "$root/tests/gen_fft_cases.py" --output "$build/cases" > "$build/cases.log" 2>&1 \
    && diff -r -q "$build/cases" "$root/tests/cases/fft" > "$build/cases.diff" 2>&1; then
  echo "PASS vectors in tests/cases/fft match the reference model"
  passed=$((passed + 1))
else
  echo "FAIL vectors in tests/cases/fft do not match the reference model (see $build/cases.diff)"
  failed=$((failed + 1))
fi

for n in 128 256 512; do
  objects="$build/n$n"
  rm -rf "$objects"
  if ! verilator --binary --timing -j 4 -Wno-fatal -GFFT_POINTS=$n --top-module mkr_fft_tb -Mdir "$objects" \
      "$root"/rtl/mkr_fft*.sv "$root/rtl/mkr_sram_2p.sv" "$root/rtl/mkr_sram_sp.sv" "$root"/models/macros/*.sv \
      "$root/tb/unit/mkr_fft_tb.sv" > "$build/build_$n.log" 2>&1; then
    echo "FAIL N=$n: bench build failed (see $build/build_$n.log)"
    failed=$((failed + 1))
    continue
  fi

  "$objects/Vmkr_fft_tb" +cases="$root/tests/cases/fft" > "$build/run_$n.log" 2>&1
  grep -E "^(PASS|FAIL|FIGURE)" "$build/run_$n.log" | sed "s/^/N=$n /"
  result=$(grep -E "^RESULT " "$build/run_$n.log" | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL N=$n: bench ended without a result (see $build/run_$n.log)"
    failed=$((failed + 1))
    continue
  fi
  run_passed=$(echo "$result" | sed -E 's/.*passed=([0-9]+).*/\1/')
  run_failed=$(echo "$result" | sed -E 's/.*failed=([0-9]+).*/\1/')
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

# four-state run at N = 256, where an X on an output after reset fails
rm -f "$build/icarus_256"
if iverilog -g2012 -o "$build/icarus_256" -Pmkr_fft_tb.FFT_POINTS=256 -s mkr_fft_tb \
    "$root"/rtl/mkr_fft*.sv "$root/rtl/mkr_sram_2p.sv" "$root/rtl/mkr_sram_sp.sv" "$root"/models/macros/*.sv \
    "$root/tb/unit/mkr_fft_tb.sv" > "$build/build_icarus_256.log" 2>&1; then
  vvp -n "$build/icarus_256" +cases="$root/tests/cases/fft" > "$build/run_icarus_256.log" 2>&1
  grep -E "^(PASS|FAIL)" "$build/run_icarus_256.log" | sed "s/^/N=256 icarus /"
  result=$(grep -E "^RESULT " "$build/run_icarus_256.log" | tail -1)
  if [ -z "$result" ]; then
    echo "FAIL N=256 icarus: bench ended without a result (see $build/run_icarus_256.log)"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$result" | sed -E 's/.*passed=([0-9]+).*/\1/')))
    failed=$((failed + $(echo "$result" | sed -E 's/.*failed=([0-9]+).*/\1/')))
  fi
else
  echo "FAIL N=256 icarus: bench build failed (see $build/build_icarus_256.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
