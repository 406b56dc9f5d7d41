source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_flow_dont_use
eco_routing_setup

# PATCH
# The start's instance places guide the choice among equal nets and the
# places of new cells.
set fh [open $build/eco_positions.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lassign [$inst getLocation] x y
  puts $fh "[$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]"
}
close $fh
exec python3 $::env(FLOW_DIR)/eco/patch.py --start $::env(ECO_START_NETLIST) --target $build/1_synth.v \
  --liberty {*}$::env(LIB_SS) {*}$::env(MACRO_LIBS_SS) {*}[concat {*}[lmap pattern $::env(ECO_SKIP) {list --skip $pattern}]] \
  --positions $build/eco_positions.txt --tcl $build/eco_patch.tcl --report $build/reports/patch.rpt >@ stdout 2>@ stderr

remove_fillers
global_route -start_incremental
source $build/eco_patch.tcl
eco_legalize
global_connect

# REROUTE
# Nets of cells that legalization moved are touched as well.
foreach inst $::eco_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched [$net getName] 1 }
  }
}
set rerouted [eco_reroute $::eco_touched patch]
set fh [open $build/reports/patch.rpt a]
puts $fh "nets routed again $rerouted"
close $fh

write_db $build/7_patch.odb
set ::clock_tree_built 1
set_layer_parasitics
load_constraints
check_stage patch
