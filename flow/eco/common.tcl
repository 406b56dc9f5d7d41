# EDITS
# The procedures that flow/eco/patch.py writes its patch in. Every net whose
# pins change is kept in ::eco_touched, and every new cell in ::eco_new.
set ::eco_touched {}
set ::eco_new {}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc eco_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "ECO: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "ECO: cannot create $name" }
  lappend ::eco_new $inst
  return $inst
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
  $iterm connect [eco_net $net]
  dict set ::eco_touched $net 1
}

proc eco_rewire {name pin old new} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} { error "ECO: $name/$pin is not on $old" }
  $iterm disconnect
  $iterm connect [eco_net $new]
  dict set ::eco_touched $old 1
  dict set ::eco_touched $new 1
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}

proc eco_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_new} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# REROUTE
# Every touched net loses its wires and is routed again. The router cuts its
# wires at gcell edges, and a kept wire that ends on an edge inside a pin
# shape (the M2 bars of the scan flops) stops the next run with DRT-1231, so
# those nets are routed again as well (runs/eco-1231.rst).
proc eco_reroute {nets tag} {
  set block [ord::get_db_block]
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
            dict set nets [$net getName] 1
          }
        }
      }
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr count
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO $tag: $count nets routed again"
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_$tag.rpt
  detailed_route -droute_end_iter 64 -output_drc $::env(BUILD_DIR)/reports/${tag}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  if {$violations} { error "ECO $tag: routing left $violations violations, see $::env(BUILD_DIR)/reports/${tag}_drc.rpt" }
  return $count
}

proc eco_routing_setup {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $layers $::env(ROUTE_ADJUSTMENT)
}
