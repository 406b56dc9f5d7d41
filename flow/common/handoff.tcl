source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 8_final.odb
set ::clock_tree_built 1
set_layer_parasitics
stage_parasitics 8_final.odb

# The timer writes the mode's constraints out, so that the port budgets stand
# as plain delays from the final tree and the file needs nothing of this flow.
load_constraints $::env(SDC) 0
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(TOP).$::env(MODE).sdc
