source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/dft.tcl

read_checkpoint 4_scan.odb
set_flow_dont_use
load_constraints
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CELLS PLACED BY THE LEVEL
# A level's PLACE_HOLD_TCL puts some cells in place before the placer runs
# and lists them in held_cells. They stay locked until detailed placement.
set held_cells {}
if {$::env(PLACE_HOLD_TCL) ne ""} { source $::env(PLACE_HOLD_TCL) }

# INITIAL PLACEMENT
# Cells first with the pins where the floorplan left them, then the pins where
# the cells want them (when the level has a PINS_TCL), then the chains by
# location.
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# A tie cell for each held pin, beside it
foreach tie [list $::env(TIEHI_CELL) $::env(TIELO_CELL)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# PINS AND CHAINS
if {[file exists $::env(PINS_TCL)]} {
  source $::env(PINS_TCL)
  place_level_pins
}
scan_stitch $build/reports/scan_chains.rpt

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
scan_stitch $build/reports/scan_chains.rpt
estimate_parasitics -placement
report_stage global_place
check_constraints global_place

# PORT BUFFERS
if {$::env(BUFFER_PORTS) eq "inputs"} {
  buffer_ports -inputs -buffer_cell [lindex $::env(MIN_BUF) 0]
} elseif {$::env(BUFFER_PORTS)} {
  buffer_ports -inputs -outputs -buffer_cell [lindex $::env(MIN_BUF) 0]
}

# ELECTRICAL REPAIR
repair_design -slew_margin 10 -cap_margin 10

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# DETAILED PLACEMENT
foreach inst $held_cells { $inst setPlacementStatus PLACED }
set_placement_padding -global -left 0 -right 0
detailed_placement
# optimize_mirroring is not run, here or after the clock tree. It settles ties
# between cells on shared nets in an order that follows the session's memory
# layout, so the checkout's path or the environment changed some orientations.
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage place
report_stage place
write_db $build/5_place.odb
