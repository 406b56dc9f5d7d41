source $::env(FLOW_DIR)/common/open.tcl

set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "5_place.odb"}]
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : "place"}]
read_checkpoint $checkpoint
set ::clock_tree_built [expr {$checkpoint ne "5_place.odb"}]
set_layer_parasitics
stage_parasitics $checkpoint
load_constraints $::env(SDC) 0
stage_parasitics $checkpoint

set mode $::env(MODE)
check_constraints ${tag}_$mode
report_stage ${tag}_$mode
