source $::env(FLOW_DIR)/common/open.tcl
read_checkpoint 8_final.odb
set ::no_driving_cell 1
set ::clock_tree_built 1
set_layer_parasitics
stage_parasitics 8_final.odb
load_constraints $::env(SDC_FUNC) 0
stage_parasitics 8_final.odb

# A view as release 1.0 wrote it, at an ideal edge on every input
write_timing_model -library_name vce_lane_ss -cell_name vce_lane $::env(OUT)
