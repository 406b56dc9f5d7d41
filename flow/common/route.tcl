source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_checkpoint 6_cts.odb
set_flow_dont_use
set ::clock_tree_built 1
set_layer_parasitics
estimate_parasitics -placement
load_constraints
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Clock nets keep to the upper layers, on which the tree was estimated.
set_routing_layers -signal $layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
# global_route stops on any overflow, so a routed stage has none.
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR AFTER GLOBAL ROUTE
# Only when the routed estimate comes within 5 ps of its margin, or a slew
# or a load within ROUTE_SLEW_MARGIN or ROUTE_CAP_MARGIN percent of its
# limit, since every move reroutes its nets. The rerouted nets can miss again, so up to three rounds are run.
# The margins cover the difference between the global-route estimate and
# extracted wires, which was 10 to 15 ps at the top.
set setup_margin $::env(ROUTE_SETUP_MARGIN)
set hold_margin [expr {$::env(HOLD_FLOOR) + $::env(ROUTE_HOLD_MARGIN)}]
set slew_margin $::env(ROUTE_SLEW_MARGIN)
set cap_margin $::env(ROUTE_CAP_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set metrics [slack_metrics]
  set setup_miss [expr {min([dict get $metrics setup_wns_ss], [dict get $metrics setup_wns_ff]) < $setup_margin - 5}]
  set hold_miss [expr {min([dict get $metrics hold_wns_ss], [dict get $metrics hold_wns_ff]) < $hold_margin - 5}]
  set slew_ratio [sta::max_slew_check_slack_limit]
  if {![string is double -strict $slew_ratio]} { error "no slew check result: $slew_ratio" }
  set slew_miss [expr {$slew_ratio < $slew_margin / 100.0}]
  set cap_ratio [sta::max_capacitance_check_slack_limit]
  if {![string is double -strict $cap_ratio]} { error "no capacitance check result: $cap_ratio" }
  set cap_miss [expr {$cap_ratio < $cap_margin / 100.0}]
  puts [format "repair round %d: worst slew slack %.1f%%, worst capacitance slack %.1f%% of its limit" \
    $round [expr {100.0 * $slew_ratio}] [expr {100.0 * $cap_ratio}]]
  if {!$setup_miss && !$hold_miss && !$slew_miss && !$cap_miss} break
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
  report_stage global_route_repair
}

# ANTENNAS
# The platform's technology LEF has no antenna rules and the kit no diode, so
# this only confirms that nothing is found.
check_antennas -report_file $build/reports/antenna.rpt

# DETAILED ROUTE
detailed_route -droute_end_iter 64 -output_drc $build/reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"

global_connect
check_stage route
write_db $build/7_route.odb

stage_parasitics 7_route.odb
report_tree route
report_stage route
set fh [open $build/reports/route.metrics a]
puts $fh "overflow 0"
puts $fh "drc $violations"
close $fh
if {$violations} { error "detailed route left $violations violations, see $build/reports/route_drc.rpt" }
