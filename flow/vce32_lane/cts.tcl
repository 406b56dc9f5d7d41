# The lane's clock tree, with no gated tree and no leaf reaching across a
# kernel macro. The placer puts some registers of a slice stage on the far
# side of the slice's macro from the stage's clock gate, and the tree builder
# then runs the gate's tree round the macro: in vce32-lane-2 one leaf of
# slice 1 reached seven sinks that way, with 130.6 ps of slew at TT, and a
# copy of that leaf's buffer alone only moved the crossing to the gate's own
# net (runs/vce32-lane-3.rst). So before the builder each such gate gets a
# copy beside its far sinks, with the same clock, enable and test enable,
# and after it each leaf that still reaches across a macro is split.
rename clock_tree_synthesis builder_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  copy_gates_across_macros
  builder_clock_tree_synthesis {*}$args
  split_across_macros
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

# A sink is across a macro from its driver when both stand within the
# macro's height (with its halo) and the macro lies between them.
proc macro_between {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y0 < $bottom || $y0 > $top || $y1 < $bottom || $y1 > $top} continue
    if {min($x0, $x1) < $left && max($x0, $x1) > $right} { return 1 }
  }
  return 0
}

proc split_across_macros {} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lassign [$buffer getLocation] dx dy
    set across {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {[macro_between $dx $dy $x $y $boxes]} { lappend across $iterm }
    }
    if {![llength $across]} continue
    set clone [odb::dbInst_create $block [$buffer getMaster] clkbuf_across_$count]
    set clone_net [odb::dbNet_create $block clknet_across_$count]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$buffer findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach iterm $across {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $across]}] [expr {$sum_y / [llength $across]}]
    $clone setPlacementStatus PLACED
    puts "[$net getName]: [llength $across] sinks across a macro moved to clkbuf_across_$count"
    incr count
  }
  puts "clock leaves split across a macro: $count"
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
