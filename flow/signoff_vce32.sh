#!/usr/bin/env bash
# Runs from the repository root, through make signoff-vce32.
set -uo pipefail

out=build/signoff
mkdir -p "$out"
summary=$out/summary_vce32.txt
: > "$summary"
cores=${SIGNOFF_CORES:-8}

step() {
  local name=$1
  shift
  local log=$out/vce32_$name.log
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

# Drop maps per rail from a sign-off run's ir folder, at the level's die size,
# with the colour scale ending at the level's limit
ir_map() {
  local level=$1 build=$2 scale=$3
  local die
  die=$(awk '/^DIEAREA/ { printf "%.3f %.3f", ($7 - $3) / 1000, ($8 - $4) / 1000 }' "$build/final.def")
  [ -n "$die" ] || { echo "ir map: no DIEAREA in $build/final.def"; return 1; }
  python3 scripts/ir_map.py "$out/$level/ir" "$out/$level/ir/drop_map.png" --die $die --scale-mv "$scale"
}

# SOURCES
step sources make vce32-src

# The bench runs beside the lane's build, which reads only the sources.
step bench env BENCH_OUT=build/vce32/verif build/vce32/src/tb/run_bench.sh &
bench=$!

# LANE
step lane_build make LEVEL=vce32_lane handoff
wait $bench

# The lane's checks run beside the top's build, which reads only the lane's
# hand-off views.
{
  step lane_signoff signoff run signoff/vce32_lane.toml -j "$cores" --record
  step lane_ir_map ir_map vce32_lane build/vce32_lane 3.5
  step lane_floorplan make LEVEL=vce32_lane check-final
  step lane_scan_sim make LEVEL=vce32_lane scan-sim
  step lane_slvt make LEVEL=vce32_lane slvt
  step lane_clock make LEVEL=vce32_lane clock-report
} &
lane_checks=$!

# TOP
step top_build make LEVEL=vce32_top handoff
step top_table_pins make LEVEL=vce32_top table-pins
step top_floorplan make LEVEL=vce32_top check-final

# The top's levels check reads the lane's run in build/signoff/vce32_lane.
wait $lane_checks

{
  step top_scan_sim make LEVEL=vce32_top scan-sim
  step top_slvt make LEVEL=vce32_top slvt
} &
top_checks=$!
step top_signoff signoff run signoff/vce32_top.toml -j "$cores" --record
step top_ir_map ir_map vce32_top build/vce32_top 13.3
wait $top_checks

# The flat clock report, flat timing and the view check read the netlists
# and SPEF that signoff exports, so they follow it.
step top_clock make LEVEL=vce32_top clock-report
step flat_timing make LEVEL=vce32_top flat-timing
step view_check make LEVEL=vce32_top view-check
step flat_clock make LEVEL=vce32_top flat-clock-agreement
step reset_xcheck make LEVEL=vce32_top reset-xcheck

echo
if grep -qE '^[a-z_]+ +FAIL ' "$summary"; then
  echo "MAKE SIGNOFF-VCE32 FAIL: see $summary" | tee -a "$summary"
  exit 1
fi
echo "MAKE SIGNOFF-VCE32 PASS" | tee -a "$summary"
