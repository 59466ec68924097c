#!/usr/bin/env bash
# every landing: model, unit benches, the sign-off function group, the benches of release 1.1, the 1200 grade and
# releases 1.4 to 1.6, the flow of release 1.0, the 1200 grade, the wide derivative and releases 1.4 to 1.6
# through placement and the early sign-off of each placed database. The wide derivative's sources and bench are release 1.1's, so its bench check is release 1.1's and only
# its lock and design are checked here. Where no lock folder stands beside the checkout, as in CI's clean checkout,
# signoff reports the lock not applicable, and a run of the lock alone would judge nothing and fail.
set -uo pipefail
cd "$(dirname "$0")/.."

# make ci exports release 1.0's build folder and RTL list, which would win over the 1200 grade's own
unset BUILD RTL_FILES DESIGN

threads="${THREADS:-8}"
sixth=$(( threads > 5 ? threads / 6 : 1 ))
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

step "reference model" python3 model/check_model.py
step "fft unit bench" bash scripts/fft_unit.sh
step "trace unit bench" bash scripts/trace_unit.sh
step "four-state reset simulation" bash scripts/reset_sim.sh
step "sign-off lock, design, bench, coverage, mutants" \
  signoff run signoff/penpont_mkr.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci_function
step "release 1.1 sources patched from release 1.0" make edge-src
step "reference model of release 1.1" bash -c "cd build/penpont_mkr_edge/src && python3 model/check_model.py"
step "sign-off lock, design and bench of release 1.1" \
  signoff run signoff/penpont_mkr_edge.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_edge
step "sign-off lock, design and bench of the 1200 grade" \
  signoff run signoff/penpont_mkr_1200.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_1200
step "sign-off lock and design of the wide derivative" \
  signoff run signoff/penpont_mkr_wide.toml --only lock,design -j "$threads" --out build/signoff/ci_wide
step "release 1.4 sources patched from release 1.1" make fix-src
step "reference model of release 1.4" bash -c "cd build/penpont_mkr_wide_fix/src && python3 model/check_model.py"
step "sign-off lock, design and bench of release 1.4" \
  signoff run signoff/penpont_mkr_wide_fix.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_fix
step "release 1.5 sources patched from release 1.4" make tag-src
step "reference model of release 1.5" bash -c "cd build/penpont_mkr_wide_tag/src && python3 model/check_model.py"
step "sign-off lock, design and bench of release 1.5" \
  signoff run signoff/penpont_mkr_wide_tag.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_tag
step "release 1.6 sources patched from release 1.5" make join-src
step "reference model of release 1.6" bash -c "cd build/penpont_mkr_wide_join/src && python3 model/check_model.py"
step "sign-off lock, design and bench of release 1.6" \
  signoff run signoff/penpont_mkr_wide_join.toml --only lock,design,bench -j "$threads" --out build/signoff/ci_join

# the six placements side by side, each with a sixth of the threads
placed() {
  local job=$1 log=$2 status
  wait "$job"
  status=$?
  cat "$log"
  return $status
}
mkdir -p build
make place THREADS="$sixth" > build/ci_place.log 2>&1 &
release_place=$!
make DESIGN=penpont_mkr_1200 place THREADS="$sixth" > build/ci_place_1200.log 2>&1 &
grade_place=$!
make DESIGN=penpont_mkr_wide place THREADS="$sixth" > build/ci_place_wide.log 2>&1 &
wide_place=$!
make DESIGN=penpont_mkr_wide_fix place THREADS="$sixth" > build/ci_place_fix.log 2>&1 &
fix_place=$!
make DESIGN=penpont_mkr_wide_tag place THREADS="$sixth" > build/ci_place_tag.log 2>&1 &
tag_place=$!
make DESIGN=penpont_mkr_wide_join place THREADS="$sixth" > build/ci_place_join.log 2>&1 &
join_place=$!
step "flow through global placement and floorplan check" placed $release_place build/ci_place.log
step "flow of the 1200 grade through global placement and floorplan check" placed $grade_place build/ci_place_1200.log
step "flow of the wide derivative through global placement and floorplan check" placed $wide_place build/ci_place_wide.log
step "flow of release 1.4 through global placement and floorplan check" placed $fix_place build/ci_place_fix.log
step "flow of release 1.5 through global placement and floorplan check" placed $tag_place build/ci_place_tag.log
step "flow of release 1.6 through global placement and floorplan check" placed $join_place build/ci_place_join.log

step "early sign-off of the placed database" \
  signoff run signoff/penpont_mkr.toml --early build/penpont_mkr/3_place.odb -j "$threads"
step "early sign-off of the 1200 grade's placed database" \
  signoff run signoff/penpont_mkr_1200.toml --early build/penpont_mkr_1200/3_place.odb -j "$threads"
step "early sign-off of the wide derivative's placed database" \
  signoff run signoff/penpont_mkr_wide.toml --early build/penpont_mkr_wide/3_place.odb -j "$threads"
step "early sign-off of release 1.4's placed database" \
  signoff run signoff/penpont_mkr_wide_fix.toml --early build/penpont_mkr_wide_fix/3_place.odb -j "$threads"
step "early sign-off of release 1.5's placed database" \
  signoff run signoff/penpont_mkr_wide_tag.toml --early build/penpont_mkr_wide_tag/3_place.odb -j "$threads"
step "early sign-off of release 1.6's placed database" \
  signoff run signoff/penpont_mkr_wide_join.toml --early build/penpont_mkr_wide_join/3_place.odb -j "$threads"
step "SLVT share and utilization at placement" \
  env DB=build/penpont_mkr/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl
step "SLVT share and utilization of the 1200 grade at placement" \
  env DESIGN=penpont_mkr_1200 DB=build/penpont_mkr_1200/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl
step "SLVT share and utilization of the wide derivative at placement" \
  env DESIGN=penpont_mkr_wide DB=build/penpont_mkr_wide/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl
step "SLVT share and utilization of release 1.4 at placement" \
  env DESIGN=penpont_mkr_wide_fix DB=build/penpont_mkr_wide_fix/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl
step "SLVT share and utilization of release 1.5 at placement" \
  env DESIGN=penpont_mkr_wide_tag DB=build/penpont_mkr_wide_tag/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl
step "SLVT share and utilization of release 1.6 at placement" \
  env DESIGN=penpont_mkr_wide_join DB=build/penpont_mkr_wide_join/3_place.odb openroad -no_splash -exit scripts/cell_share.tcl

if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
