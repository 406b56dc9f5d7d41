#!/bin/bash
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
GOOD=$ROOT/build/vce_lane
WORK=$ROOT/build/flow_lane/selftest
SDC=$ROOT/constraints/vce_lane.func.sdc
failures=0

for file in 1_synth.v 2_floorplan.odb reports/floorplan.plan; do
  if [ ! -f "$GOOD/$file" ]; then
    echo "FAIL $GOOD/$file is missing: run make floorplan first"
    exit 1
  fi
done

# Each case gets the good netlist and floorplan with their stamps, so that
# only the stage under test runs.
prepare() {
  rm -rf "$WORK/$1"
  mkdir -p "$WORK/$1/stamps" "$WORK/$1/reports"
  cp "$GOOD/1_synth.v" "$GOOD/2_floorplan.odb" "$WORK/$1/"
  cp "$GOOD/reports/floorplan.plan" "$WORK/$1/reports/"
  cp "$GOOD"/stamps/synth.* "$GOOD"/stamps/floorplan.* "$WORK/$1/stamps/"
}

expect() {
  local name=$1 pattern=$2
  shift 2
  if (cd "$ROOT" && timeout 1200 make "$@" BUILD_DIR="$WORK/$name") > "$WORK/$name.log" 2>&1; then
    echo "FAIL $name: the stage passed"
    failures=$((failures + 1))
  elif grep -q -- "$pattern" "$WORK/$name.log"; then
    echo "PASS $name: $(grep -m1 -- "$pattern" "$WORK/$name.log")"
  else
    echo "FAIL $name: stopped without '$pattern' (see $WORK/$name.log)"
    failures=$((failures + 1))
  fi
}

# CONSTRAINT THAT MATCHES NOTHING
prepare unmatched
{ cat "$SDC"; echo 'set_false_path -to [get_ports no_such_port]'; } > "$WORK/unmatched/func.sdc"
expect unmatched "warnings while reading" floorplan SDC_FUNC="$WORK/unmatched/func.sdc"

# UNCONSTRAINED ENDPOINT
prepare unconstrained
grep -v 'set_output_delay .*\$north_outputs' "$SDC" > "$WORK/unconstrained/func.sdc"
expect unconstrained "constraints of floorplan are incomplete" floorplan SDC_FUNC="$WORK/unconstrained/func.sdc"

# ILLEGAL MACRO PLACEMENT
prepare macro
cat > "$WORK/macro/floorplan.tcl" <<TCL
source $ROOT/flow/vce_lane/floorplan.tcl
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[\$inst getMaster] isBlock] ? \$inst : [continue]} }]
[lindex \$macros 1] setPlacementStatus PLACED
[lindex \$macros 1] setLocation {*}[[lindex \$macros 0] getLocation]
TCL
expect macro "illegal macro placement" floorplan FLOORPLAN_TCL="$WORK/macro/floorplan.tcl"

# UNCONNECTED SUPPLY PIN
prepare supply
cat > "$WORK/supply/pdn.tcl" <<TCL
source $ROOT/flow/vce_lane/pdn.tcl
set block [ord::get_db_block]
set tap [odb::dbInst_create \$block [[ord::get_db] findMaster \$::env(TAP_CELL)] stray_tap]
\$tap setLocation 10000 10000
clear_global_connect
TCL
expect supply "supply pins are not on a supply net" pdn PDN_TCL="$WORK/supply/pdn.tcl"

echo "$((4 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
