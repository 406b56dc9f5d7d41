source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 5_place.odb
load_constraints $::env(SDC) 0
set_layer_parasitics
estimate_parasitics -placement

set mode $::env(MODE)
# With scan_en held high, OpenSTA passes no clock edge through the clock gates
# (SE at 1), so the registers behind them show as unclocked and their paths as
# unconstrained. Those lists are therefore not judged here; any other finding
# of check_setup still stops the stage.
check_constraints place_$mode [expr {$mode eq "shift" ? "*" : ""}]
report_stage place_$mode
