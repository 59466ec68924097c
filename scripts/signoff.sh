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

# The seven designs run in groups of their own, at most SIGNOFF_GROUPS at once, each with its share of the threads and a log of
# its own; their counts are added at the end.
release_1_0() {
step "sign-off of release 1.0, every group in both modes" signoff run signoff/penpont_mkr.toml -D build="$build" -j "$threads"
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

}

# release 1.1, the trigger edge ECO on release 1.0's final database
release_1_1() {
edge="${EDGE:-build/penpont_mkr_edge}"
# Released runs compare their figures with the rows that runs/signoff.csv holds: release 1.0's from r12, release
# 1.1's from e04, the 1200 grade's from g08 and the wide derivative's from w07. No run here records, so none writes
# that file.
step "sign-off of release 1.1, every group in both modes" \
  signoff run signoff/penpont_mkr_edge.toml -D build="$edge" -j "$threads"
step "reference model of release 1.1" bash -c "cd $edge/src && python3 model/check_model.py"
step "four-state reset simulation of release 1.1" env BUILD_DIR="$PWD/build/reset_sim_edge" \
  bash scripts/reset_sim.sh "$edge"/src/rtl/*.sv
step "scan shift through every chain of the release 1.1 netlist" env SCAN_BUILD=build/scan_shift_edge bash scripts/scan_shift.sh "$edge/6_final.odb"
for corner in ss tt ff; do
  step "clock report of release 1.1 at $corner" env DB="$edge/6_final.odb" CORNER=$corner SPEF="$edge/6_final.spef" \
    openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of release 1.1" env DB="$edge/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of release 1.1" env POWER_BUILD=build/power_ratio_edge \
  bash scripts/power_ratio.sh "$edge/6_final.v" "$edge/6_final.spef"
}

# the 1200 speed grade, a new layout of release 1.1's sources at clk_rf 833.3 ps
grade_1200() {
grade="${GRADE:-build/penpont_mkr_1200}"
step "sign-off of the 1200 grade, every group in both modes" \
  signoff run signoff/penpont_mkr_1200.toml -D build="$grade" -j "$threads"

# The grade's RTL is release 1.1's, so this simulates the same files as the release 1.1 step. They are taken from the
# grade's design description, which a later patch of the grade's own would change.
grade_reset_sim() {
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("flow/penpont_mkr_1200/design.json"))["files"]))') \
    && [ -n "$files" ] || { echo "no RTL files in flow/penpont_mkr_1200/design.json"; return 1; }
  # shellcheck disable=SC2086
  BUILD_DIR="$PWD/build/reset_sim_1200" bash scripts/reset_sim.sh $files
}
step "four-state reset simulation of the 1200 grade (release 1.1's RTL)" grade_reset_sim
step "scan shift through every chain of the 1200 grade's routed netlist" \
  env DESIGN=penpont_mkr_1200 SCAN_BUILD=build/scan_shift_1200 bash scripts/scan_shift.sh "$grade/6_final.odb"
for corner in ss tt ff; do
  step "clock report of the 1200 grade at $corner" env DESIGN=penpont_mkr_1200 DB="$grade/6_final.odb" CORNER=$corner \
    SPEF="$grade/6_final.spef" openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of the 1200 grade" \
  env DESIGN=penpont_mkr_1200 DB="$grade/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of the 1200 grade" env DESIGN=penpont_mkr_1200 \
  POWER_BUILD=build/power_ratio_1200 bash scripts/power_ratio.sh "$grade/6_final.v" "$grade/6_final.spef"
step "floorplan check of the 1200 grade's final database" env DESIGN=penpont_mkr_1200 BUILD="$grade" \
  CHECK_DB="$grade/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
}

# the wide derivative, a new layout of release 1.1's sources in a 2:1 outline
wide_derivative() {
wide="${WIDE:-build/penpont_mkr_wide}"
step "sign-off of the wide derivative, every group in both modes" \
  signoff run signoff/penpont_mkr_wide.toml -D build="$wide" -j "$threads"

wide_reset_sim() {
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("flow/penpont_mkr_wide/design.json"))["files"]))') \
    && [ -n "$files" ] || { echo "no RTL files in flow/penpont_mkr_wide/design.json"; return 1; }
  # shellcheck disable=SC2086
  BUILD_DIR="$PWD/build/reset_sim_wide" bash scripts/reset_sim.sh $files
}
step "four-state reset simulation of the wide derivative (release 1.1's RTL)" wide_reset_sim
step "scan shift through every chain of the wide derivative's routed netlist" \
  env DESIGN=penpont_mkr_wide SCAN_BUILD=build/scan_shift_wide bash scripts/scan_shift.sh "$wide/6_final.odb"
for corner in ss tt ff; do
  step "clock report of the wide derivative at $corner" env DESIGN=penpont_mkr_wide DB="$wide/6_final.odb" CORNER=$corner \
    SPEF="$wide/6_final.spef" openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of the wide derivative" \
  env DESIGN=penpont_mkr_wide DB="$wide/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of the wide derivative" env DESIGN=penpont_mkr_wide \
  POWER_BUILD=build/power_ratio_wide bash scripts/power_ratio.sh "$wide/6_final.v" "$wide/6_final.spef"
step "floorplan check of the wide derivative's final database" env DESIGN=penpont_mkr_wide BUILD="$wide" \
  CHECK_DB="$wide/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
step "trunk rule of the wide derivative" env DB="$wide/6_final.odb" openroad -python -exit scripts/ndr_report.py
step "cross-block paths of the wide derivative" env DESIGN=penpont_mkr_wide DB="$wide/6_final.odb" \
  SPEF="$wide/6_final.spef" openroad -no_splash -exit scripts/cross_paths.tcl
}

# release 1.4, release 1.1's sources with the three repairs of eco/repairs/, laid out afresh in release 1.3's outline
release_1_4() {
fix="${FIX:-build/penpont_mkr_wide_fix}"
step "sign-off of release 1.4, every group in both modes" \
  signoff run signoff/penpont_mkr_wide_fix.toml -D build="$fix" -j "$threads"
step "reference model of release 1.4" bash -c "cd $fix/src && python3 model/check_model.py"

fix_reset_sim() {
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("flow/penpont_mkr_wide_fix/design.json"))["files"]))') \
    && [ -n "$files" ] || { echo "no RTL files in flow/penpont_mkr_wide_fix/design.json"; return 1; }
  # shellcheck disable=SC2086
  BUILD_DIR="$PWD/build/reset_sim_fix" bash scripts/reset_sim.sh $files
}
step "four-state reset simulation of release 1.4" fix_reset_sim
step "scan shift through every chain of release 1.4's routed netlist" \
  env DESIGN=penpont_mkr_wide_fix SCAN_BUILD=build/scan_shift_fix bash scripts/scan_shift.sh "$fix/6_final.odb"
for corner in ss tt ff; do
  step "clock report of release 1.4 at $corner" env DESIGN=penpont_mkr_wide_fix DB="$fix/6_final.odb" CORNER=$corner \
    SPEF="$fix/6_final.spef" openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of release 1.4" \
  env DESIGN=penpont_mkr_wide_fix DB="$fix/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of release 1.4" env DESIGN=penpont_mkr_wide_fix \
  POWER_BUILD=build/power_ratio_fix bash scripts/power_ratio.sh "$fix/6_final.v" "$fix/6_final.spef"
step "floorplan check of release 1.4's final database" env DESIGN=penpont_mkr_wide_fix BUILD="$fix" \
  CHECK_DB="$fix/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
step "trunk rule of release 1.4" env DB="$fix/6_final.odb" openroad -python -exit scripts/ndr_report.py
step "cross-block paths of release 1.4" env DESIGN=penpont_mkr_wide_fix DB="$fix/6_final.odb" \
  SPEF="$fix/6_final.spef" openroad -no_splash -exit scripts/cross_paths.tcl
}

# release 1.5, release 1.4's sources with the tag order repair of eco/tag_order/, laid out afresh in release 1.3's
# outline
release_1_5() {
tag="${TAG:-build/penpont_mkr_wide_tag}"
step "sign-off of release 1.5, every group in both modes" \
  signoff run signoff/penpont_mkr_wide_tag.toml -D build="$tag" -j "$threads"
step "reference model of release 1.5" bash -c "cd $tag/src && python3 model/check_model.py"

tag_reset_sim() {
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("flow/penpont_mkr_wide_tag/design.json"))["files"]))') \
    && [ -n "$files" ] || { echo "no RTL files in flow/penpont_mkr_wide_tag/design.json"; return 1; }
  # shellcheck disable=SC2086
  BUILD_DIR="$PWD/build/reset_sim_tag" bash scripts/reset_sim.sh $files
}
step "four-state reset simulation of release 1.5" tag_reset_sim
step "scan shift through every chain of release 1.5's routed netlist" \
  env DESIGN=penpont_mkr_wide_tag SCAN_BUILD=build/scan_shift_tag bash scripts/scan_shift.sh "$tag/6_final.odb"
for corner in ss tt ff; do
  step "clock report of release 1.5 at $corner" env DESIGN=penpont_mkr_wide_tag DB="$tag/6_final.odb" CORNER=$corner \
    SPEF="$tag/6_final.spef" openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of release 1.5" \
  env DESIGN=penpont_mkr_wide_tag DB="$tag/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of release 1.5" env DESIGN=penpont_mkr_wide_tag \
  POWER_BUILD=build/power_ratio_tag bash scripts/power_ratio.sh "$tag/6_final.v" "$tag/6_final.spef"
step "floorplan check of release 1.5's final database" env DESIGN=penpont_mkr_wide_tag BUILD="$tag" \
  CHECK_DB="$tag/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
step "trunk rule of release 1.5" env DB="$tag/6_final.odb" openroad -python -exit scripts/ndr_report.py
step "cross-block paths of release 1.5" env DESIGN=penpont_mkr_wide_tag DB="$tag/6_final.odb" \
  SPEF="$tag/6_final.spef" openroad -no_splash -exit scripts/cross_paths.tcl
}

# release 1.6, release 1.6's sources with the record join repair of eco/join_reset/, laid out afresh in release 1.3's
# outline
release_1_6() {
join="${JOIN:-build/penpont_mkr_wide_join}"
step "sign-off of release 1.6, every group in both modes" \
  signoff run signoff/penpont_mkr_wide_join.toml -D build="$join" -j "$threads"
step "reference model of release 1.6" bash -c "cd $join/src && python3 model/check_model.py"

join_reset_sim() {
  local files
  files=$(python3 -c 'import json; print(" ".join(json.load(open("flow/penpont_mkr_wide_join/design.json"))["files"]))') \
    && [ -n "$files" ] || { echo "no RTL files in flow/penpont_mkr_wide_join/design.json"; return 1; }
  # shellcheck disable=SC2086
  BUILD_DIR="$PWD/build/reset_sim_join" bash scripts/reset_sim.sh $files
}
step "four-state reset simulation of release 1.6" join_reset_sim
step "scan shift through every chain of release 1.6's routed netlist" \
  env DESIGN=penpont_mkr_wide_join SCAN_BUILD=build/scan_shift_join bash scripts/scan_shift.sh "$join/6_final.odb"
for corner in ss tt ff; do
  step "clock report of release 1.6 at $corner" env DESIGN=penpont_mkr_wide_join DB="$join/6_final.odb" CORNER=$corner \
    SPEF="$join/6_final.spef" openroad -no_splash -exit scripts/clock_report.tcl
done
step "SLVT share and utilization of release 1.6" \
  env DESIGN=penpont_mkr_wide_join DB="$join/6_final.odb" openroad -no_splash -exit scripts/cell_share.tcl
step "idle-to-full standard-cell power ratio of release 1.6" env DESIGN=penpont_mkr_wide_join \
  POWER_BUILD=build/power_ratio_join bash scripts/power_ratio.sh "$join/6_final.v" "$join/6_final.spef"
step "floorplan check of release 1.6's final database" env DESIGN=penpont_mkr_wide_join BUILD="$join" \
  CHECK_DB="$join/6_final.odb" openroad -no_init -exit scripts/check_floorplan.tcl
step "trunk rule of release 1.6" env DB="$join/6_final.odb" openroad -python -exit scripts/ndr_report.py
step "cross-block paths of release 1.6" env DESIGN=penpont_mkr_wide_join DB="$join/6_final.odb" \
  SPEF="$join/6_final.spef" openroad -no_splash -exit scripts/cross_paths.tcl
}

# At most SIGNOFF_GROUPS groups run at once, each with its share of the threads: a sign-off takes up to 8 GB, and five
# side by side beside other runs once brought the machine to its memory limit (run f01).
logs=build/signoff_logs
mkdir -p "$logs"
groups="${SIGNOFF_GROUPS:-3}"
threads=$(( (threads + groups - 1) / groups ))
# SIGNOFF_ONLY names some of the groups, to run them again alone
all_groups="${SIGNOFF_ONLY:-release_1_0 release_1_1 grade_1200 wide_derivative release_1_4 release_1_5 release_1_6}"
running=0
for group in $all_groups; do
  if [ "$running" -ge "$groups" ]; then
    wait -n
    running=$((running - 1))
  fi
  rm -f "$logs/$group.count" "$logs/$group.failures"
  (
    "$group"
    printf '%s\n' "${failures[@]}" > "$logs/$group.failures"
    echo "$passed $failed" > "$logs/$group.count"
  ) > "$logs/$group.log" 2>&1 &
  running=$((running + 1))
done
wait
for group in $all_groups; do
  cat "$logs/$group.log"
  if [ ! -s "$logs/$group.count" ]; then
    failed=$((failed + 1))
    failures+=("$group ended without its count")
    continue
  fi
  read -r group_passed group_failed < "$logs/$group.count"
  passed=$((passed + group_passed))
  failed=$((failed + group_failed))
  while read -r name; do
    if [ -n "$name" ]; then
      failures+=("$name")
    fi
  done < "$logs/$group.failures"
done

if [ ${#failures[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failures[@]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
