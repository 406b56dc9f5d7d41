# Sample ports go on the south edge between the south macros, all other ports
# on the north edge between the north macros, and dsp_clk in the north gap
# nearest the middle.
proc place_level_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo $::env(MACRO_HALO)
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

  # Each macro unit along an edge, channels included, is kept free of pins:
  # a face-to-face pair, or a single macro with its channel on its left.
  set single_channel 0
  set fh [open $::env(BUILD_DIR)/reports/floorplan.plan]
  regexp -line {^single_channel_um (\S+)} [read $fh] -> single_channel
  close $fh
  set macros {top {} bottom {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$box yMin] > [$core yMin] + ([$core dy] / 2) ? "top" : "bottom"}]
    dict lappend macros $edge [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$inst getOrient]]
  }
  set excludes [list -exclude left:* -exclude right:*]
  set north_gaps {}
  dict for {edge members} $macros {
    set members [lsort -real -index 0 $members]
    set spans {}
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [lindex $members $i] x0 x1 orient
      set next [lindex $members $i+1 2]
      if {$orient in {MY R180} && $next in {R0 MX}} {
        incr i
        lappend spans [list $x0 [lindex $members $i 1]]
      } elseif {$orient in {R0 MX}} {
        lappend spans [list [expr {$x0 - $single_channel}] $x1]
      } else {
        lappend spans [list $x0 $x1]
      }
    }
    set previous [expr {double([$core xMin]) / $dbu}]
    foreach span $spans {
      lassign $span x0 x1
      lappend excludes -exclude $edge:[format %.3f [expr {$x0 - $halo}]]-[format %.3f [expr {$x1 + $halo}]]
      if {$edge eq "top"} { lappend north_gaps [list $previous $x0] }
      set previous $x1
    }
    if {$edge eq "top"} { lappend north_gaps [list $previous [expr {double([$core xMax]) / $dbu}]] }
  }

  set south {}
  set north {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name eq "dsp_clk"} continue
    if {[string match smp_* $name]} { lappend south $name } else { lappend north $name }
  }
  set best ""
  foreach gap $north_gaps {
    set distance [expr {abs(([lindex $gap 0] + [lindex $gap 1]) / 2 - $middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$gap] }
  }
  set clock_x [expr {([lindex $best 1] + [lindex $best 2]) / 2}]

  set_io_pin_constraint -pin_names {dsp_clk} -region top:[format %.3f [expr {$clock_x - 1}]]-[format %.3f [expr {$clock_x + 1}]]
  set_io_pin_constraint -pin_names $north -region top:*
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) \
    -min_distance 0.192 -corner_avoidance 2 {*}$excludes
}
