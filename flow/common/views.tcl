source $::env(FLOW_DIR)/common/open.tcl

set checkpoint $::env(VIEWS_CHECKPOINT)
read_checkpoint $checkpoint
set corner $::env(CORNERS)
set ::no_driving_cell 1
set ::clock_tree_built [is_routed]
set_layer_parasitics
stage_parasitics $checkpoint
load_constraints $::env(SDC_FUNC) 0
stage_parasitics $checkpoint

# VIEWS
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set views $build/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
