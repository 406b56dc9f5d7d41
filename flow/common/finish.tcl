source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 7_eco.odb
set_flow_dont_use

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them. Each threshold voltage needs its own, since the rows
# take the implant of their neighbours.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach name $::env(FILL_CELLS) {
      if {[string match ${name}_ASAP7_75t_* [$master getName]]} { lappend fillers [$master getName] }
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
set block [ord::get_db_block]
write_db $build/8_final.odb
write_def $build/final.def
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} { lappend physical $master }
}
write_verilog -remove_cells [lsort -unique $physical] $build/final.v

set ::clock_tree_built 1
set_layer_parasitics
stage_parasitics 8_final.odb
load_constraints
stage_parasitics 8_final.odb
check_stage final
report_tree final
report_stage final
foreach key {overflow drc} {
  set fh [open $build/reports/eco.metrics]
  regexp -line "^$key (\\S+)" [read $fh] -> value
  close $fh
  set fh [open $build/reports/final.metrics a]
  puts $fh "$key $value"
  close $fh
}
