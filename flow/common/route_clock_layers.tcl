# The repair rounds after global routing route the nets that they touch
# incrementally, and an incremental route gives a clock net the signal
# layers. In vce32-lane-7 the load gate's root net got 50.7 um of M3 guides
# that way, where the tree had been sized for M5, and reached 62.6 ps of slew
# at SS. Every net is therefore routed globally again before detailed
# routing, which gives the clock nets their layers back. That route must end
# without overflow, so the repair rounds' incremental routes, which only
# serve their estimate, may leave some.
rename global_route router_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} { lappend args -allow_congestion }
  router_global_route {*}$args
}

rename detailed_route router_detailed_route
proc detailed_route {args} {
  router_global_route -congestion_iterations 100 -congestion_report_file $::build/reports/congestion_final.rpt -verbose
  router_detailed_route {*}$args
}

source $::env(FLOW_DIR)/common/route.tcl
