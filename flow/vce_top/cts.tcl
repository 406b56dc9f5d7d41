source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint 5_place.odb
set_flow_dont_use
load_constraints
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell BUF$::env(CTS_MACRO_BUFFER)_$::env(PRIMARY)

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

# CLOCK TREE
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) { lappend clock_buffers BUF${size}_$::env(PRIMARY) }
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none
set_propagated_clock [all_clocks]

proc microns {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TREE CELLS OVER THE TABLE MACROS
# The word slots of a table port lie on both sides of its macro, so the
# middle of their box, where the placer put the slots' clock gate and the
# tree builder its branch buffers, can fall on the macro. Legalization then
# took them up to 35 um away (138 ps of slew at TT on the far sinks,
# top-final-1). Each buffer and clock gate of the tree goes to its loads'
# centroid instead, leaves first, or to its nearest load where the centroid
# lies on a macro.
proc tree_output {inst} {
  set name [[$inst getMaster] getName]
  if {[string match clkbuf_* [$inst getName]]} { return [$inst findITerm Y] }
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
proc add_delay {name net loads x y} {
  foreach iterm $loads { $iterm disconnect }
  set output [add_buffer $name $::clock_cell $net $x $y]
  foreach iterm $loads { $iterm connect $output }
  return [[$::block findInst $name] findITerm A]
}

# Mean of the early and late arrival at SS, in ps, as the port budgets count it.
proc arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  sta::time_sta_ui [dict get $times dsp_clk ss]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc register_mean {} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] dsp_clk] {
    lappend values [sta::time_sta_ui [dict get $corners ss]]
  }
  mean $values
}

# LANE TRUNK
# The lanes get a trunk of their own from the port: a splitter above the
# lanes, under the port, and one branch buffer for each pair of lanes, placed
# symmetrically about the port so that the four pins are matched.
set port_net [$block findNet dsp_clk]
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
set lane_centres [lmap iterm $lane_pins { centre $iterm }]
set lane_pins [lmap pair [lsort -integer -index 0 [lmap iterm $lane_pins { list [lindex [centre $iterm] 0] $iterm }]] { lindex $pair 1 }]
set pin_y [lindex [lindex $lane_centres 0] 1]
set strip_y [expr {$pin_y + [dbu 4.0]}]
set xs [lsort -integer [lmap centre $lane_centres { lindex $centre 0 }]]
set left [expr {$port_x - ([lindex $xs 0] + [lindex $xs 1]) / 2}]
set right [expr {([lindex $xs 2] + [lindex $xs 3]) / 2 - $port_x}]
set reach [expr {($left + $right) / 2}]

set root_net [add_buffer clkbuf_lane_root [lindex $clock_buffers end] $port_net $port_x [expr {$port_y - [dbu 8.0]}]]
set split_net [add_buffer clkbuf_lane_split [lindex $clock_buffers end] $root_net $port_x $strip_y]
set branch_nets [list \
  [add_buffer clkbuf_lane_west [lindex $clock_buffers 1] $split_net [expr {$port_x - $reach}] $strip_y] \
  [add_buffer clkbuf_lane_east [lindex $clock_buffers 1] $split_net [expr {$port_x + $reach}] $strip_y]]
foreach iterm $lane_pins index {0 0 1 1} { $iterm connect [lindex $branch_nets $index] }
set lane_trunk [[$block findInst clkbuf_lane_root] findITerm A]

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

set table_buffers {}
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
  lappend table_buffers [[$block findInst clkbuf_macro_$index] findITerm A]
  puts "[[$iterm getInst] getName] clocked from [[lindex $best 1] getName] through clkbuf_macro_$index"
  incr index
}

# STRIP BELOW THE LANES
# The output stages stand in the strip below the lanes, and the placer
# pulls some of the table ports' control registers there too (running,
# requested). The tree reached them over the channel, 60 to 170 ps after
# the other registers (top-final-2, make-signoff-2). Each lane's strip gets
# two taps beside its cells, fed from the net that clocked the output
# stage's clock gate: one for the registers clocked straight from the tree,
# delayed below to the register mean, and one for the clock gates, delayed
# until a register behind them reaches it.
proc gated {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 1 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

proc register_behind {gate} {
  set net [[$gate findITerm GCLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} { return $iterm }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { set next [$output getNet] }
    }
    if {$next eq ""} break
    set net $next
  }
  error "no register behind [$gate getName]"
}

set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]
foreach number {0 1 2 3} {
  set lane [[$block findInst u_lane$number] getBBox]
  set gate [$block findInst u_table_port${number}.u_out_gate.u_icg]
  if {$gate eq "NULL"} { error "no output clock gate in u_table_port$number" }
  set source [[$gate findITerm CLK] getNet]
  set registers {}
  set gates {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $lane_bottom || $x < [$lane xMin] - [dbu 5.0] || $x > [$lane xMax] + [dbu 5.0]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[[$clock_pin getNet] getSigType] ne "CLOCK" || [gated [$clock_pin getNet]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $clock_pin
    } else {
      lappend registers $clock_pin
    }
  }
  foreach group [list $registers $gates] kind {registers gates} {
    if {![llength $group]} continue
    set pin [lindex $group 0]
    if {$kind eq "gates"} { set pin [register_behind [$pin getInst]] }
    foreach clock_pin $group { $clock_pin disconnect }
    lassign [centre [lindex $group 0]] x y
    set net [add_buffer clkbuf_macro_$index $clock_cell $source $x $y]
    foreach clock_pin $group { $clock_pin connect $net }
    lappend table_buffers [[$block findInst clkbuf_macro_$index] findITerm A]
    lappend table_pins $pin
    puts "strip of lane $number: [llength $group] $kind clocked from [$source getName] through clkbuf_macro_$index"
    incr index
  }
}
detailed_placement
source $::env(FLOW_DIR)/common/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_TARGET)

# LATENCY TARGETS
# The lane pins are brought to LANE_CLOCK_TARGET at SS, and the top's
# registers to that plus the lane's own insertion delay, read from the
# max_clock_tree_path of its SS view. The table macros are clocked
# TABLE_CLOCK_LEAD ahead of the registers. Each step adds one buffer right
# after the port or tap, so a target is met to within one buffer's delay.
set lane_insertion ""
foreach lib $::env(MACRO_LIBS_SS) {
  if {![string match *vce_lane* $lib]} continue
  set fh [open $lib]
  set text [read $fh]
  close $fh
  regexp {pin\("dsp_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> lane_insertion
}
if {$lane_insertion eq ""} { error "no max_clock_tree_path on dsp_clk in the lane's SS view" }
set lane_target $::env(LANE_CLOCK_TARGET)
set register_target [expr {$lane_target + $lane_insertion}]
puts [format "lane insertion %.1f ps, lane pin target %.1f ps, register target %.1f ps" \
  $lane_insertion $lane_target $register_target]

proc lane_mean {} { mean [lmap iterm $::lane_pins { arrival $iterm }] }

# Registers first, so that the port net's load stays the same while the
# lane trunk is timed, then the registers again against the new lane figure.
proc delay_registers {target} {
  set count [llength [lsearch -all [lmap inst [$::block getInsts] { $inst getName }] clkbuf_regs_delay_*]]
  while {[set now [register_mean]] < $target - 10.0} {
    set loads {}
    foreach iterm [$::port_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $::lane_trunk} { lappend loads $iterm }
    }
    add_delay clkbuf_regs_delay_$count $::port_net $loads $::port_x [expr {$::port_y - [dbu 4.0]}]
    estimate_parasitics -placement
    incr count
    if {$count > 40} { error "the register tree does not reach $target ps" }
  }
  puts [format "register tree: %d delay buffers, register mean %.1f ps" $count $now]
  return $now
}

delay_registers $register_target
set count 0
while {[set now [lane_mean]] < $lane_target - 10.0} {
  set lane_trunk [add_delay clkbuf_lane_delay_$count $port_net [list $lane_trunk] \
    $port_x [expr {$port_y - [dbu 6.0]}]]
  estimate_parasitics -placement
  incr count
  if {$count > 20} { error "the lane trunk does not reach $lane_target ps" }
}
puts [format "lane trunk: %d delay buffers, lane pins at %.1f ps" $count $now]
set register_now [delay_registers [expr {$now + $lane_insertion}]]

set table_target [expr {$register_now - $::env(TABLE_CLOCK_LEAD)}]
foreach tap $table_buffers pin $table_pins {
  set count 0
  set name [[$tap getInst] getName]
  while {[set time [arrival $pin]] < $table_target - 10.0} {
    lassign [[$tap getInst] getLocation] x y
    set tap [add_delay ${name}_delay_$count [$tap getNet] [list $tap] $x $y]
    estimate_parasitics -placement
    incr count
    if {$count > 20} { error "$name does not reach $table_target ps" }
  }
  puts [format "%s: %d delay buffers, table clock at %.1f ps" $name $count $time]
}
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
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
