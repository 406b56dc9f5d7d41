# The lane's clock tree, with leaves split where a kernel macro stands
# between a tree buffer and some of its sinks. The builder puts a leaf's
# buffer near its sinks' centroid, which between two macro columns can fall
# on a macro, and the buffer then stands beside its nearest sink. In
# vce32-lane-2 one such leaf reached seven sinks on the far side of slice 1's
# macro and routed round it, with 130.6 ps of slew at TT (runs/vce32-lane-2.rst).
rename clock_tree_synthesis builder_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  builder_clock_tree_synthesis {*}$args
  split_across_macros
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
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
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

source $::env(FLOW_DIR)/common/cts.tcl
