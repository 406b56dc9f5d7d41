source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 5_place.odb
load_constraints $::env(SDC_FUNC) 0
set_layer_parasitics
estimate_parasitics -placement

# VIRUS ACTIVITY
# Every data input and register output toggles at the rate below, which is
# chosen to bring the lane near the top of its expected power.
set_power_activity -input -activity $::env(IR_ACTIVITY)
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power > $build/reports/ir_power.rpt
set fh [open $build/reports/ir_power.rpt]
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [read $fh] -> internal switching leakage total
close $fh
puts [format "power at activity %s: %.2f mW" $::env(IR_ACTIVITY) [expr {$total * 1e3}]]

# STATIC DROP
# The top lands on the M6 straps with M7 straps, so the sources are spread
# over the M6 straps.
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
}
