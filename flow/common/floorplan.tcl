source $::env(FLOW_DIR)/common/open.tcl

read_netlist
set_flow_dont_use
load_constraints

# LEVEL FLOORPLAN
source $::env(FLOORPLAN_TCL)

# TAPS
# The rows under each macro and its halo are cut here, which is the keep-out
# of the standard cells.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

check_stage floorplan
report_stage floorplan
write_db $build/2_floorplan.odb
