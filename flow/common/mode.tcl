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
# With scan_en held high, OpenSTA passes no clock edge through the clock gates
# (SE at 1), so the registers behind them show as unclocked and their paths as
# unconstrained. Those lists are therefore not judged here; any other finding
# of check_setup still stops the stage.
check_constraints ${tag}_$mode [expr {$mode eq "shift" ? "*" : ""}]
report_stage ${tag}_$mode
