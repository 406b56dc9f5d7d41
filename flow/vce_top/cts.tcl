source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_checkpoint 5_place.odb
set_flow_dont_use
load_constraints
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell BUF$::env(CTS_MACRO_BUFFER)_$::env(PRIMARY)

# WORD SLOTS
# Each table port's word slots must stand on the side of its macro that
# holds the macro's pins. The placer put some on the far side (82 of port
# 1's 256, 10 of port 2's), and the trees of their clock gates then crossed
# the macro and gave 100 to 107 ps of clock slew at SS (top-final-5,
# top-final-6). Those registers are mirrored about the macro to the pin side
# before the tree is built.
set moved_slots 0
foreach number {0 1 2 3} {
  set macro [$block findInst u_table_store$number.u_ram.u_ram]
  set box [$macro getBBox]
  set pins_west [expr {[$macro getOrient] eq "R0"}]
  foreach inst [$block getInsts] {
    if {![string match "u_table_port${number}.slot*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$pins_west && $x >= [$box xMax]} {
      $inst setLocation [expr {[$box xMin] - ($x - [$box xMax]) - $width}] $y
      incr moved_slots
    } elseif {!$pins_west && $x + $width <= [$box xMin]} {
      $inst setLocation [expr {[$box xMax] + ([$box xMin] - $x - $width)}] $y
      incr moved_slots
    }
  }
}
detailed_placement
puts "word slots moved to their macro's pin side: $moved_slots"

# MACRO CLOCK PINS
# Lanes and table macros are taken off the net before the tree is built. With
# the lanes on it, the tree builder balanced their Liberty insertion delay with
# 632 delay buffers and 2.7 ns of latency.
set lane_pins {}
set table_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getName] ne "dsp_clk"} { error "[$inst getName] is clocked by [$net getName], not dsp_clk" }
    if {[$master getName] eq "vce_lane"} { lappend lane_pins $iterm } else { lappend table_pins $iterm }
    $iterm disconnect
  }
}
puts "taken off the tree: [llength $lane_pins] lane and [llength $table_pins] table macro clock pins"
if {[llength $lane_pins] != 4} { error "expected four lane clock pins" }

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# STRIP BELOW THE LANES
# The output stages stand in the strip below the lanes, 110 um and more from
# the rest of the top's registers. In the tree builder's tree their clock
# gates and flags came 100 to 170 ps after the other registers, on branches
# that ran along the strip past two lanes (top-final-2 to top-final-4). They
# get a trunk of their own below the lane trunk instead. Registers there
# leave the net now. Clock gates stay on it, so that the builder builds the
# trees below them, and move once it is done.
set lane_boxes [lmap number {0 1 2 3} { [$block findInst u_lane$number] getBBox }]
set lane_bottom [[lindex $lane_boxes 0] yMin]
proc nearest_lane {x} {
  set best 0
  foreach centre $::lane_centres_x number {0 1 2 3} {
    if {abs($x - $centre) < abs($x - [lindex $::lane_centres_x $best])} { set best $number }
  }
  return $best
}
set lane_centres_x [lmap box $lane_boxes { expr {([$box xMin] + [$box xMax]) / 2} }]
set strip_registers [dict create]
set strip_gates [dict create]
foreach iterm [[$block findNet dsp_clk] getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre $iterm] x y
  if {$y >= $lane_bottom} continue
  set lane [nearest_lane $x]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend strip_gates $lane $iterm
  } else {
    dict lappend strip_registers $lane $iterm
    $iterm disconnect
  }
}
foreach lane {0 1 2 3} {
  if {![dict exists $strip_gates $lane] || ![dict exists $strip_registers $lane]} { error "no output stage below lane $lane" }
  puts "strip below lane $lane: [llength [dict get $strip_registers $lane]] registers and [llength [dict get $strip_gates $lane]] clock gates"
}

# CLOCK TREE
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) { lappend clock_buffers BUF${size}_$::env(PRIMARY) }
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none
set_propagated_clock [all_clocks]

# The strip's clock gates leave the builder's tree, and the branches that
# served only them go with them.
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name]}
}
foreach lane {0 1 2 3} {
  foreach iterm [dict get $strip_gates $lane] { $iterm disconnect }
}
set removed 0
for {set round 0} {$round < 20} {incr round} {
  set dead {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![tree_cell [$driver getInst]]} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]] ? $iterm : ""} }] ""]
    if {![llength $loads]} { lappend dead $net }
  }
  if {![llength $dead]} break
  foreach net $dead {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal]} { odb::dbInst_destroy $inst; incr removed }
    }
    set driver [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr removed
  }
}
puts "tree cells and dummy loads removed with the strip's clock gates: $removed"

proc clock_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name] || [string match INV* $name]} { return [$inst findITerm Y] }
  if {[string match ICG* $name]} { return [$inst findITerm GCLK] }
  return ""
}
# TABLE MACRO COLUMNS
set table_boxes {}
set clear_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend table_boxes [list [expr {[$box xMin] - [dbu 2.0]}] [expr {[$box xMax] + [dbu 2.0]}]]
  set clear_y [expr {max($clear_y, [$box yMin] + [dbu 30.0])}]
}

# A path crosses the columns where it runs more than 4 um under them. A
# register at the edge of table macro 2's columns, 1.7 um inside, was chained
# over the band and back to its leaf 60 um away, came 620.8 ps after the port
# where every other register was at 579.4 ps or earlier, and the whole block
# was delayed to meet it (top-views-4).
proc chain_corners {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set crossing 0
  foreach columns $::table_boxes {
    lassign $columns left right
    if {min(max($x0, $x1), $right) - max(min($x0, $x1), $left) > [dbu 4.0]} { set crossing 1 }
  }
  if {!$crossing || min($y0, $y1) >= $::clear_y} { return [list $from $to] }
  set y [expr {max($y0, $y1, $::clear_y)}]
  return [list $from [list $x0 $y] [list $x1 $y] $to]
}

# TREE CELLS OVER THE TABLE MACROS
# The word slots of a table port lie on both sides of its macro, so the
# middle of their box, where the placer put the slots' clock gate and the
# tree builder its branch buffers, can fall on the macro. Legalization then
# took them up to 35 um away (138 ps of slew at TT on the far sinks,
# top-final-1). Each buffer and clock gate of the tree goes to its loads'
# centroid instead, leaves first, or to its nearest load where the centroid
# lies on a macro. The builder's delay buffers stay where it put them,
# except those below the lanes' upper edge: one left in the channel between
# lanes 1 and 2, where the builder had put it while the strip's clock gates
# were on the tree, held its branch down there and clocked table port 0's
# word slots 25 ps after every other register (top-views-4).
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
proc tree_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]]} { return [$inst findITerm Y] }
  if {[string match delaybuf_* [$inst getName]] && [lindex [$inst getLocation] 1] < $::lane_top} {
    return [$inst findITerm Y]
  }
  if {[string match ICG* $name]} { return [$inst findITerm GCLK] }
  return ""
}

proc tree_height {inst} {
  if {[info exists ::height($inst)]} { return $::height($inst) }
  set height 0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[tree_output $load] ne ""} { set height [expr {max($height, [tree_height $load] + 1)}] }
  }
  set ::height($inst) $height
}

proc on_macro {x y} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] - [dbu 2.0] && $x <= [$box xMax] + [dbu 2.0] && $y >= [$box yMin] - [dbu 2.0] && $y <= [$box yMax] + [dbu 2.0]} { return 1 }
  }
  return 0
}

set tree_cells {}
foreach inst [$block getInsts] {
  set output [tree_output $inst]
  if {$output ne "" && [$output getNet] ne "NULL"} { lappend tree_cells [list [tree_height $inst] $inst] }
}
set moved 0
foreach entry [lsort -integer -index 0 $tree_cells] {
  set inst [lindex $entry 1]
  set loads {}
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [centre $iterm] }
  }
  if {![llength $loads]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  if {[on_macro $x $y]} {
    set nearest [lindex [lsort -integer -index 0 [lmap load $loads {
      list [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}] {*}$load }]] 0]
    lassign [lrange $nearest 1 2] x y
  }
  # A branch cell above the leaves, with loads across a table macro's
  # columns, stands high enough for its wires to cross them. One 4 um above
  # the macros' lower edge reached the cmd gate's branch 71 um west only
  # through a chain up and back (top-views-4).
  if {[lindex $entry 0] >= 2 && $y < $clear_y && ![on_macro $x $clear_y]} {
    foreach load $loads {
      if {[llength [chain_corners [list $x $y] $load]] > 2} {
        set y $clear_y
        break
      }
    }
  }
  set box [$inst getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($old_x - $x) + abs($old_y - $y) < [dbu 5.0]} continue
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  incr moved
}
detailed_placement
puts "tree cells moved to their loads: $moved of [llength $tree_cells]"

# Long clock wires are buffered once the tree cells stand where they stay.
repair_clock_nets

proc add_buffer {name master input x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $net
}

# A delay buffer is put between net and the given loads.
proc add_delay {name net loads x y {cell ""}} {
  if {$cell eq ""} { set cell $::clock_cell }
  foreach iterm $loads { $iterm disconnect }
  set output [add_buffer $name $cell $net $x $y]
  foreach iterm $loads { $iterm connect $output }
  return [[$::block findInst $name] findITerm A]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# LANE TRUNK
# The lanes get a trunk of their own from the port: a splitter above the
# lanes, under the port, one branch buffer for each pair of lanes, placed
# symmetrically about the port so that the four pins are matched, and a
# driver at each lane pin. A wire of 56 um and more had given 106 to 137 ps
# of slew at the lanes' first buffers (top-final-4), so every run of the
# trunk has a repeater at least every 40 um.
proc trunk_run {name net from to cell} {
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(ceil([microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / 40.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set net [add_buffer $name$suffix $cell $net $x $y]
    if {$step == 1} { set ::first_buffer [$::block findInst $name$suffix] }
  }
  return $net
}

set port_net [$block findNet dsp_clk]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
set lane_pins [lmap pair [lsort -integer -index 0 [lmap iterm $lane_pins { list [lindex [centre $iterm] 0] $iterm }]] { lindex $pair 1 }]
set lane_centres [lmap iterm $lane_pins { centre $iterm }]
set pin_y [lindex [lindex $lane_centres 0] 1]
set strip_y [expr {$pin_y + [dbu 4.0]}]
set xs [lmap centre $lane_centres { lindex $centre 0 }]
set left [expr {$port_x - ([lindex $xs 0] + [lindex $xs 1]) / 2}]
set right [expr {([lindex $xs 2] + [lindex $xs 3]) / 2 - $port_x}]
set reach [expr {($left + $right) / 2}]
set half [expr {(([lindex $xs 1] - [lindex $xs 0]) + ([lindex $xs 3] - [lindex $xs 2])) / 4}]
set trunk_cell [lindex $clock_buffers end]

set root_net [add_buffer clkbuf_lane_root $trunk_cell $port_net $port_x [expr {$port_y - [dbu 8.0]}]]
set lane_trunk [[$block findInst clkbuf_lane_root] findITerm A]
set split_net [trunk_run clkbuf_lane_split $root_net [list $port_x [expr {$port_y - [dbu 8.0]}]] \
  [list $port_x $strip_y] $trunk_cell]
foreach side {west east} sign {-1 1} pair {{0 1} {2 3}} {
  set branch_x [expr {$port_x + $sign * $reach}]
  set branch_net [trunk_run clkbuf_lane_$side $split_net [list $port_x $strip_y] [list $branch_x $strip_y] $trunk_cell]
  foreach lane $pair lane_sign {-1 1} {
    set pin_x [expr {$branch_x + $lane_sign * $half}]
    set net [trunk_run clkbuf_lane_$lane $branch_net [list $branch_x $strip_y] [list $pin_x $strip_y] $trunk_cell]
    [lindex $lane_pins $lane] connect $net
  }
}

# STRIP TRUNK
# The strip's trunk leaves the lane splitter, runs down the channel between
# lanes 1 and 2, and splits in the strip like the lane trunk above. Each
# lane's strip then gets two taps, one for its registers and one for its
# clock gates.
set channel_x [expr {([[lindex $lane_boxes 1] xMax] + [[lindex $lane_boxes 2] xMin]) / 2}]
set strip_centre_y [expr {([[$block getCoreArea] yMin] + $lane_bottom) / 2}]
set strip_net [trunk_run clkbuf_lane_strip $split_net [list $port_x $strip_y] [list $channel_x $strip_centre_y] $trunk_cell]
set strip_root $first_buffer
foreach side {west east} sign {-1 1} pair {{0 1} {2 3}} {
  set branch_x [expr {$channel_x + $sign * $reach}]
  set branch_net [trunk_run clkbuf_lane_strip_$side $strip_net [list $channel_x $strip_centre_y] \
    [list $branch_x $strip_centre_y] $trunk_cell]
  foreach lane $pair {
    foreach kind {registers gates} {
      set pins [dict get [set strip_$kind] $lane]
      set x [expr {round([mean [lmap iterm $pins { lindex [centre $iterm] 0 }]])}]
      set y [expr {round([mean [lmap iterm $pins { lindex [centre $iterm] 1 }]])}]
      set net [trunk_run clkbuf_strip_${kind}_$lane $branch_net [list $branch_x $strip_centre_y] [list $x $y] $trunk_cell]
      foreach iterm $pins { $iterm connect $net }
    }
  }
}

# TABLE MACRO TAPS
# As in the common stage, each table macro gets a clock buffer beside its pin,
# fed from the register tree CTS_MACRO_DEPTH buffers below its root.
proc tree_nets {root depth} {
  set nets [list $root]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_lane* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    if {![llength $next]} break
    set nets $next
  }
  return $nets
}

set index 0
foreach iterm $table_pins {
  lassign [centre $iterm] x y
  set best ""
  foreach net [tree_nets $port_net $::env(CTS_MACRO_DEPTH)] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [list $port_x $port_y] dx dy
    } else {
      lassign [[$driver getInst] getLocation] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set net [add_buffer clkbuf_macro_$index $clock_cell [lindex $best 1] $x $y]
  $iterm connect $net
  puts "[[$iterm getInst] getName] clocked from [[lindex $best 1] getName] through clkbuf_macro_$index"
  incr index
}

# CLOCK PORTS
# fab_clk's port drove the root of its register tree 76 um away, through the
# port's own driver, and gave 84 ps of slew at SS (top-final-7). A clock port
# with a load more than 40 um away drives a buffer beside it, which drives
# all the port's loads.
foreach clock [all_clocks] {
  set term [$block findBTerm [get_full_name [get_property $clock sources]]]
  set net [$term getNet]
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
  set far 0
  foreach iterm $loads {
    lassign [centre $iterm] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > [dbu 40.0]} { set far 1 }
  }
  if {!$far} continue
  add_delay clkbuf_port_[$net getName] $net $loads $x [expr {$y - [dbu 4.0]}] $trunk_cell
  puts "clock port [$net getName]: a buffer beside the port drives its [llength $loads] loads"
}

detailed_placement
source $::env(FLOW_DIR)/common/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_TARGET)

# CLOCK WIRES
# The slew repair only sizes the tree builder's delay chain, whose last
# buffer drives the first branches of the clock gates' tree along the north
# edge, up to 160 um apart (151 ps of slew at SS). A net still over the
# target gets a chain of repeaters to each load more than 40 um away, the
# first beside the driver.
#
# The signals between the lanes and the north band fill M6 over the table
# macros up to about 30 um above their lower edge. A chain that crossed a
# table macro there found no track and was routed 54 um up and back
# (top-final-9). A chain that must cross a table macro's columns therefore
# does so at least 30 um above the macros' lower edge.
# Repeaters at most 40 um apart along the path through the corners, so that
# a short leg gets no repeater of its own.
proc chain_run {name net corners cell} {
  set lengths {}
  set total 0
  for {set leg 1} {$leg < [llength $corners]} {incr leg} {
    lassign [lindex $corners [expr {$leg - 1}]] x0 y0
    lassign [lindex $corners $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    incr total $length
  }
  set steps [expr {max(1, int(ceil([microns $total] / 40.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($total) * $step / $steps}]
    set leg 0
    while {$leg < [llength $lengths] - 1 && $along > [lindex $lengths $leg]} {
      set along [expr {$along - [lindex $lengths $leg]}]
      incr leg
    }
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners [expr {$leg + 1}]] x1 y1
    set fraction [expr {[lindex $lengths $leg] > 0 ? $along / [lindex $lengths $leg] : 1.0}]
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    set suffix [expr {$step == $steps ? "" : "_$step"}]
    set net [add_buffer $name$suffix $cell $net $x $y]
  }
  return $net
}
# A far load whose chain must cross a table macro low down is chained even
# when its net is under the target. One such net, estimated under 45 ps,
# crossed table macro 1 and read 62.4 ps once routed (top-final-9).
estimate_parasitics -placement
set chains 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_output [$driver getInst]] eq ""} continue
  set worst 0.0
  set far {}
  lassign [[$driver getInst] getLocation] x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lassign [centre $iterm] x y
    if {abs($x - $x0) + abs($y - $y0) > [dbu 40.0]} { lappend far $iterm }
  }
  if {$worst <= $::env(CLOCK_SLEW_TARGET)} {
    set far [lmap iterm $far { expr {[llength [chain_corners [list $x0 $y0] [centre $iterm]]] > 2 ? $iterm : [continue]} }]
  }
  foreach iterm $far {
    $iterm disconnect
    set start [add_buffer clkbuf_wire_$chains $trunk_cell $net $x0 $y0]
    set corners [chain_corners [list $x0 $y0] [centre $iterm]]
    $iterm connect [chain_run clkbuf_wire_${chains}_run $start $corners $trunk_cell]
    incr chains
  }
}
puts "clock wires: $chains repeater chains"
detailed_placement

# LATENCY TARGETS
# Every sink of the top is brought to the lanes' mean sink arrival at SS,
# late, as the flat clock report counts it. The lane's own insertion is the
# middle of its SS view's clock tree paths, read at the mean ramp on the
# lane pins, plus LANE_TREE_OFFSET.
proc tree_path_table {text side} {
  set pattern [string map [list SIDE $side] \
    {pin\("dsp_clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index values]} {
    error "no $side clock tree path table on dsp_clk in the lane's SS view"
  }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}
proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  set x [expr {min(max($x, [lindex $index 0]), [lindex $index $last])}]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
set lane_view [lsearch -inline -glob $::env(MACRO_LIBS_SS) */vce_lane_ss.lib]
if {$lane_view eq ""} { error "no lane SS view in MACRO_LIBS_SS" }
set stream [open $lane_view]
set text [read $stream]
close $stream
set lane_tree [list [tree_path_table $text min] [tree_path_table $text max]]

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc lane_insertion {} {
  set ramp [mean [lmap iterm $::lane_pins { get_property [pin_of $iterm] slew_max_rise }]]
  lassign $::lane_tree low high
  set ::lane_ramp $ramp
  expr {([interpolate $low $ramp] + [interpolate $high $ramp]) / 2 + $::env(LANE_TREE_OFFSET)}
}

proc late {iterm} {
  get_property [pin_of $iterm] arrival_max_rise
}
proc lane_target {} {
  estimate_parasitics -placement
  expr {[mean [lmap iterm $::lane_pins { late $iterm }]] + [lane_insertion]}
}

# The tree below each root is walked from the port, and each tree cell gets
# the earliest, latest and mean late arrival of the dsp_clk sinks below it
# (register and macro clock pins), in ::span.
proc walk {inst} {
  set ::kids($inst) {}
  set ::direct($inst) 0
  set arrivals {}
  set net [[clock_output $inst] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] getName] eq "vce_lane" || [string match clkload* [$load getName]]} continue
      if {[clock_output $load] ne ""} {
        lappend ::kids($inst) $load
        lassign [walk $load] early late
        lappend arrivals $early $late
      } else {
        lappend arrivals [late $iterm]
        incr ::direct($inst)
      }
    }
  }
  if {![llength $arrivals]} { set arrivals [list $::target] }
  set ::span($inst) [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  return $::span($inst)
}
proc tree_roots {} {
  set roots {}
  foreach iterm [$::port_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $::lane_trunk} { lappend roots [$iterm getInst] }
  }
  lappend roots $::strip_root
}
proc walk_tree {} {
  estimate_parasitics -placement
  array unset ::span
  array unset ::kids
  set spans [lmap root [tree_roots] { walk $root }]
  list [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]] \
       [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
}

# The lane pins first, then the whole register tree from the port, so that
# its latest leaf meets the lanes. Where that leaf is already later, the
# lane trunk is delayed instead.
set count 0
while {[mean [lmap iterm $lane_pins { late $iterm }]] < $::env(LANE_CLOCK_TARGET) - 10.0} {
  set lane_trunk [add_delay clkbuf_lane_delay_$count $port_net [list $lane_trunk] \
    $port_x [expr {$port_y - [dbu 6.0]}] $trunk_cell]
  estimate_parasitics -placement
  incr count
  if {$count > 20} { error "the lane trunk does not reach $::env(LANE_CLOCK_TARGET) ps" }
}
set target [lane_target]
lassign [walk_tree] earliest latest
while {$latest > $target + 5.0} {
  set lane_trunk [add_delay clkbuf_lane_delay_$count $port_net [list $lane_trunk] \
    $port_x [expr {$port_y - [dbu 6.0]}] $trunk_cell]
  incr count
  if {$count > 20} { error "the lane trunk does not reach the latest sink" }
  set target [lane_target]
  lassign [walk_tree] earliest latest
}
set root_count 0
while {$latest < $target - 15.0} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $lane_trunk} { lappend loads $iterm }
  }
  add_delay clkbuf_regs_delay_$root_count $port_net $loads $port_x [expr {$port_y - [dbu 4.0]}] $trunk_cell
  incr root_count
  if {$root_count > 20} { error "the register tree does not reach $target ps" }
  set target [lane_target]
  lassign [walk_tree] earliest latest
}
puts [format "lane trunk %d and register tree %d delay buffers: target %.1f ps (lane pins' ramp %.1f ps), sinks %.1f to %.1f ps" \
  $count $root_count $target $lane_ramp $earliest $latest]

# Early subtrees then get delay buffers in front of their root, one a round,
# at the highest tree cell whose sinks all lie 35 ps or more before the
# target. A delay buffer in front of a large tree buffer adds up to 30 ps,
# and at 25 ps the latest sink overshot the target by 18 ps (top-final-5).
# Below that, a cell that drives only sinks is delayed while their mean lies
# more than 12 ps before it.
proc delay_early {inst} {
  lassign $::span($inst) early late average
  if {$early >= $::target - 12.0} return
  if {![llength $::kids($inst)]} {
    if {$average < $::target - 12.0} { lappend ::early $inst }
    return
  }
  if {$late < $::target - 35.0} {
    lappend ::early $inst
    return
  }
  foreach kid $::kids($inst) { delay_early $kid }
}
set pad_count 0
for {set round 1} {$round <= 15} {incr round} {
  lassign [walk_tree] earliest latest
  set early {}
  foreach root [tree_roots] { delay_early $root }
  puts [format "tree balancing, round %d: sinks %.1f to %.1f ps, %d subtrees delayed" $round $earliest $latest [llength $early]]
  if {![llength $early]} break
  foreach inst $early {
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    lassign [centre $input] x y
    add_delay clkbuf_pad_$pad_count [$input getNet] [list $input] $x $y
    incr pad_count
  }
}
puts [format "tree balancing: %d delay buffers, sinks %.1f to %.1f ps, target %.1f ps" \
  $pad_count $earliest $latest $target]
detailed_placement
estimate_parasitics -placement

# Arrival at the lane and table clock pins by corner, beside the register report.
proc report_macro_clocks {tag} {
  set fh [open $::env(BUILD_DIR)/reports/${tag}_macro_clock.rpt w]
  sta::worst_slack_cmd max
  foreach iterm [concat $::lane_pins $::table_pins] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set line [format "%-32s" $name]
    foreach corner $::env(CORNERS) {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
      append line [format "  %s %6.1f" $corner [sta::time_sta_ui [dict get $times dsp_clk $corner]]]
    }
    puts $line
    puts $fh $line
  }
  close $fh
}
report_tree cts_tree
report_macro_clocks cts_tree

# CONSTRAINTS ON THE TREE
# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_stage cts_tree

# TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# DETAILED PLACEMENT
# No optimize_mirroring, see flow/common/place.tcl
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage cts
report_tree cts
report_macro_clocks cts
report_stage cts
write_db $build/6_cts.odb
