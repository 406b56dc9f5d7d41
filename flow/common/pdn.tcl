source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 2_floorplan.odb
set_flow_dont_use
load_constraints

# LEVEL GRID
source $::env(PDN_TCL)
pdngen

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}
check_stage pdn
write_db $build/3_pdn.odb
