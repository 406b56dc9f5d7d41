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
set setup_miss [expr {min([dict get $metrics setup_wns_ss], [dict get $metrics setup_wns_ff]) < $::env(SETUP_FLOOR)}]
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
if {$setup_miss} { repair_timing -setup -setup_margin $::env(SETUP_FLOOR) -repair_tns 100 }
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

# KEPT WIRES ENDING ON PINS
# The router cuts its wires at gcell edges. A kept wire that ends on an edge
# inside a pin shape (the M2 bars of the scan flops) stops the next run with
# DRT-1231, because the window beyond the edge then holds the pin without its
# access point, so these nets are routed again as well.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] { set edge_x($x) 1 }
foreach y [$grid getGridY] { set edge_y($y) 1 }
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
  set ends {}
  set shapes [odb::dbWirePathItr]
  $shapes begin [$net getWire]
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      foreach x [list [$shape xMin] [$shape xMax]] {
        if {[info exists edge_x($x)]} { lappend ends [list $layer $x [$shape yMin] $x [$shape yMax]] }
      }
      foreach y [list [$shape yMin] [$shape yMax]] {
        if {[info exists edge_y($y)]} { lappend ends [list $layer [$shape xMin] $y [$shape xMax] $y] }
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      foreach end $ends {
        lassign $end end_layer x0 y0 x1 y1
        if {$end_layer eq $layer && [$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
          puts "[$net getName] is routed again, its wire ends on [$iterm getName] at a gcell edge"
          dict set nets [$net getName] $net
        }
      }
    }
  }
}

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
# A failed detailed_route is not retried in the same session, because the
# router keeps the failed run's state (93 violations that no iteration removed
# in make-signoff-1).
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_drc.rpt -verbose 1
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
