# The lane's clock tree, with no gated tree reaching across a kernel macro.
# The placer puts some registers of a slice stage on the far side of the
# slice's macro from the stage's clock gate, and the tree builder then runs
# the gate's tree round the macro: in vce32-lane-2 one leaf of slice 1
# reached seven sinks that way, with 130.6 ps of slew at TT, and a copy of
# that leaf's buffer alone only moved the crossing to the gate's own net
# (runs/vce32-lane-3.rst). So before the builder each such gate gets a copy
# beside its far sinks, with the same clock, enable and test enable. A split
# of the leaves that still reached across a macro after the builder left
# their copies' inputs at 71.9 ps at SS (vce32-lane-6), so it was dropped.
rename clock_tree_synthesis builder_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  copy_gates_across_macros
  builder_clock_tree_synthesis {*}$args
}

proc macro_boxes {} {
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# A gate whose sinks within a macro's height lie on both sides of it keeps
# the side nearer to it, and the sinks on the other side move to a copy of
# the gate placed at their centroid.
proc copy_gates_across_macros {} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    lassign [$gate getLocation] gx gy
    foreach box $boxes {
      lassign $box left bottom right top
      set net [[$gate findITerm GCLK] getNet]
      if {$net eq "NULL"} break
      set west {}
      set east {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$y < $bottom || $y > $top} continue
        if {$x < $left} { lappend west $iterm } elseif {$x > $right} { lappend east $iterm }
      }
      if {![llength $west] || ![llength $east]} continue
      set far [expr {abs($gx - $left) > abs($gx - $right) ? $west : $east}]
      set copy [odb::dbInst_create $block [$gate getMaster] clkgate_across_$count]
      foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block gclk_across_$count]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $copy setPlacementStatus PLACED
      puts "[$gate getName]: [llength $far] sinks on the far side of a macro moved to clkgate_across_$count"
      incr count
    }
  }
  puts "clock gates copied across a macro: $count"
  detailed_placement
}

source $::env(FLOW_DIR)/common/cts.tcl
