#!/usr/bin/env bash
# Runs from the repository root, through make signoff.
set -uo pipefail

out=build/signoff
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
cores=${SIGNOFF_CORES:-8}

step() {
  local name=$1
  shift
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  local verdict
  verdict=$(grep -hE '^(SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)|[A-Z ]+ (PASS|FAIL)$)' "$log" | tail -1)
  # Only SIGNOFF PASS signs a level off.
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    "SIGNOFF "*) result=FAIL ;;
  esac
  printf '%-24s %-5s %5d s  %s\n' "$name" "$result" $((SECONDS - start)) "$verdict" | tee -a "$summary"
}

# Each level's sign-off run records its figures in runs/signoff.csv, which is
# committed with the run's record.

# LANE
step lane_build make LEVEL=vce_lane handoff

# The lane's checks run beside the top's build, which reads only the lane's
# hand-off views.
{
  step lane_signoff signoff run signoff/vce_lane.toml -j "$cores" --record
  step lane_floorplan make LEVEL=vce_lane check-final
  step lane_scan_sim make LEVEL=vce_lane scan-sim
  step lane_slvt make LEVEL=vce_lane slvt
  step lane_clock make LEVEL=vce_lane clock-report
} &
lane_checks=$!

# TOP
step top_build make LEVEL=vce_top handoff
step top_table_pins make LEVEL=vce_top table-pins
step top_floorplan make LEVEL=vce_top check-final

# The top's levels check reads the lane's run in build/signoff/vce_lane.
wait $lane_checks

# The top's checks and the changed top's build and checks run side by side:
# the ECO reads only the top's final database and the lane's views.
# Scan, SLVT and the clock report read the flow's database and run beside
# signoff. Flat timing and the view check read the netlist and SPEF that
# signoff exports, so they follow it.
{
{
  step top_scan_sim make LEVEL=vce_top scan-sim
  step top_slvt make LEVEL=vce_top slvt
  step top_clock make LEVEL=vce_top clock-report
} &
top_checks=$!
step top_signoff signoff run signoff/vce_top.toml -j "$cores" --record
wait $top_checks

step flat_timing make LEVEL=vce_top flat-timing
step view_check make LEVEL=vce_top view-check
step flat_clock make LEVEL=vce_top flat-clock-agreement
step reset_xcheck make LEVEL=vce_top reset-xcheck
step own_selftest make LEVEL=vce_top own-checks-selftest
} &
top_branch=$!

# CHANGED TOP
# The counter clear, an ECO on the top just built: the patched copy of the
# sources, its bench on every run, the ECO's layout and views, and the same
# checks as the top's.
step eco_src make eco-src
step eco_bench env BENCH_OUT=build/eco/verif build/eco/src/tb/run_bench.sh
step eco_build make LEVEL=vce_top_eco handoff
step eco_table_pins make LEVEL=vce_top_eco table-pins CHECKPOINT=7_eco.odb
step eco_floorplan make LEVEL=vce_top_eco check-final
{
  step eco_scan_sim make LEVEL=vce_top_eco scan-sim
  step eco_slvt make LEVEL=vce_top_eco slvt
  step eco_clock make LEVEL=vce_top_eco clock-report
} &
eco_checks=$!
step eco_signoff signoff run signoff/vce_top_eco.toml -j "$cores" --record
wait $eco_checks
step eco_flat_timing make LEVEL=vce_top_eco flat-timing
step eco_view_check make LEVEL=vce_top_eco view-check
step eco_flat_clock make LEVEL=vce_top_eco flat-clock-agreement
step eco_reset_xcheck make LEVEL=vce_top_eco reset-xcheck
wait $top_branch

echo
if grep -qE '^[a-z_]+ +FAIL ' "$summary"; then
  echo "MAKE SIGNOFF FAIL: see $summary" | tee -a "$summary"
  exit 1
fi
echo "MAKE SIGNOFF PASS" | tee -a "$summary"
