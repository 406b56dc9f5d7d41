source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_checkpoint 7_route.odb
set_flow_dont_use
set ::clock_tree_built 1
set_layer_parasitics
stage_parasitics 7_route.odb
load_constraints
stage_parasitics 7_route.odb
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTE_ADJUSTMENT)

# The stage passes the routed database on unchanged when the extracted
# timing is met.
set metrics [slack_metrics]
set setup_miss [expr {min([dict get $metrics setup_wns_ss], [dict get $metrics setup_wns_ff]) < 0}]
set hold_miss [expr {min([dict get $metrics hold_wns_ss], [dict get $metrics hold_wns_ff]) < $::env(HOLD_FLOOR)}]
if {!$setup_miss && !$hold_miss} {
  puts "extracted timing met, no ECO"
  file copy -force $build/7_route.odb $build/7_eco.odb
  file copy -force $build/7_route.spef $build/7_eco.spef
  set ::extracted($build/7_eco.spef) 1
  report_stage eco
  set fh [open $build/reports/route.metrics]
  set routed [read $fh]
  close $fh
  set fh [open $build/reports/eco.metrics a]
  foreach key {overflow drc} {
    regexp -line "^$key (\\S+)" $routed -> value
    puts $fh "$key $value"
  }
  close $fh
  exit
}

# CELLS BEFORE
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Unchanged cells are locked, so that legalization moves only new and resized
# ones.
global_route -start_incremental
if {$setup_miss} { repair_timing -setup -setup_margin 0 -repair_tns 100 }
if {$hold_miss} { repair_hold -hold_margin [expr {$::env(HOLD_FLOOR) + 5}] }
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
  }
}
puts "ECO changed [llength $changed] cells"

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
# The router can stop with DRT-1231 on a pin that the ECO did not touch,
# whose old wire blocks the pin's access. Rerouting only that net left 93
# violations on the rerouted table port (make-signoff-1's database), so every
# signal net then loses its wires, and the block is routed again along its
# guides.
for {set attempt 1} {1} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {!$failed} break
  if {$attempt == 2 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error "detailed route failed: $message"
  }
  puts "DRT-1231 on $pin: routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set violations [detailed_route_num_drvs]

global_connect
check_stage eco
write_db $build/7_eco.odb

stage_parasitics 7_eco.odb
report_stage eco
set fh [open $build/reports/eco.metrics a]
puts $fh "overflow 0"
puts $fh "drc $violations"
close $fh
if {$violations} { error "ECO routing left $violations violations, see $build/reports/eco_drc.rpt" }
