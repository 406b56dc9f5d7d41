source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/dft.tcl

read_checkpoint 3_pdn.odb
set_flow_dont_use

# FLOP SWAP
# Done before placement, so that placed timing pays for the scan flops.
scan_swap $build/reports/scan_swap.rpt
global_connect

load_constraints
# The chains are stitched after global placement, so SI is still open here.
check_stage scan {*/SI}
report_stage scan
write_db $build/4_scan.odb
