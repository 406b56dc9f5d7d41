source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint $::env(CHECKPOINT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
