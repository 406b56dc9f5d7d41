source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl

read_checkpoint 5_place.odb
set_flow_dont_use
load_constraints
set_layer_parasitics
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at the M2 and M3 average (51 ohm/um), but
# the tree's trunks route on the upper layers.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off the net here and hung on
# the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
set clock_buffers {}
foreach size $::env(CTS_BUFFERS) { lappend clock_buffers BUF${size}_$::env(PRIMARY) }
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Each macro clock pin gets a clock buffer of its own beside it, fed from the
# tree net CTS_MACRO_DEPTH buffers below the root that is nearest to it. The
# macro is then clocked ahead of its registers, which leaves hold margin at
# its inputs and costs setup only where there are some 600 ps to spare.
# One tap for both pins of a macro gave 68 ps of slew at SS once routed
# (lane-final-7), where the estimate had shown under 50 ps.
proc tree_nets {root depth} {
  set nets [list $root]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    if {![llength $next]} break
    set nets $next
  }
  return $nets
}

set taps {}
foreach item $macro_clock_pins {
  lassign $item iterm root_name
  dict lappend taps [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $root_name] $iterm
}
set index 0
dict for {key iterms} $taps {
  lassign $key inst_name root_name
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [tree_nets [$block findNet $root_name] $::env(CTS_MACRO_DEPTH)] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set pin_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set dx [$pin_box xMin]
      set dy [$pin_box yMin]
    } else {
      lassign [[$driver getInst] getLocation] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set tree_net [lindex $best 1]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUF$::env(CTS_MACRO_BUFFER)_$::env(PRIMARY)] \
    clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "$inst_name clocked from [$tree_net getName] through clkbuf_macro_$index"
  incr index
}
detailed_placement
source $::env(FLOW_DIR)/common/clock_slew.tcl
repair_clock_slew $::env(CLOCK_SLEW_TARGET)

# MACRO CLOCK DELAY
# Sized up for slew, a tap reaches its macro some 50 ps ahead of the
# earliest register, which widened the lane's clock spread from 45 to 95 ps
# at SS. Delay buffers go in front of each tap until its macro is clocked no
# earlier than that register.
proc ss_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  sta::time_sta_ui [dict get $times dsp_clk ss]
}

sta::worst_slack_cmd max
set earliest ""
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] dsp_clk] {
  set value [sta::time_sta_ui [dict get $corners ss]]
  if {$earliest eq "" || $value < $earliest} { set earliest $value }
}
set delay_cell [[ord::get_db] findMaster BUF$::env(CTS_MACRO_BUFFER)_$::env(PRIMARY)]
for {set tap 0} {$tap < $index} {incr tap} {
  set buffer [$block findInst clkbuf_macro_$tap]
  set macro_pin [lindex [lsearch -all -inline -not [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]] 0]
  set count 0
  while {[set time [ss_arrival $macro_pin]] < $earliest - 5.0} {
    set input [$buffer findITerm A]
    set tree_net [$input getNet]
    set delay [odb::dbInst_create $block $delay_cell clkbuf_macro_${tap}_delay_$count]
    set net [odb::dbNet_create $block clknet_macro_${tap}_delay_$count]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $tree_net
    [$delay findITerm Y] connect $net
    $input connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    set buffer $delay
    estimate_parasitics -placement
    incr count
    if {$count > 10} { error "clkbuf_macro_$tap does not reach $earliest ps" }
  }
  puts [format "clkbuf_macro_%d: %d delay buffers, macro clock at %.1f ps, earliest register %.1f ps" \
    $tap $count $time $earliest]
}
detailed_placement
estimate_parasitics -placement
report_tree cts_tree

# CONSTRAINTS ON THE TREE
# Port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_stage cts_tree

# TIMING REPAIR
# Hold is repaired against every corner with a margin for the difference
# between estimated and extracted wires, and for flat timing at the top.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# DETAILED PLACEMENT
# No optimize_mirroring, see place.tcl
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage cts
report_tree cts
report_stage cts
write_db $build/6_cts.odb
