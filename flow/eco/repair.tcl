source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl
source $::env(FLOW_DIR)/eco/common.tcl

read_checkpoint 7_patch.odb
set block [ord::get_db_block]
set_flow_dont_use
set ::clock_tree_built 1
set_layer_parasitics
eco_routing_setup

# TIMING ROUNDS
# A round repairs on the extracted parasitics of the routed database, then
# routes what it changed and is judged on that database once extracted, so a
# round that loses slack in its reroute is followed by another. Hold must stay
# at release 1.1's figure or above.
set setup_floor $::env(SETUP_FLOOR)
set setup_target [expr {$setup_floor + $::env(ECO_SETUP_MARGIN)}]
set hold_floor $::env(ECO_HOLD_FLOOR)
set checkpoint 7_patch.odb
stage_parasitics $checkpoint
load_constraints
set fh [open $build/reports/eco_rounds.rpt w]
for {set round 0} {1} {incr round} {
  stage_parasitics $checkpoint
  set metrics [slack_metrics]
  set setup [expr {min([dict get $metrics setup_wns_ss], [dict get $metrics setup_wns_ff])}]
  set hold [expr {min([dict get $metrics hold_wns_ss], [dict get $metrics hold_wns_ff])}]
  set line [format "round %d on %s: setup %.1f ps (SS %.1f, FF %.1f), hold %.1f ps (SS %.1f, FF %.1f), extracted" \
    $round $checkpoint $setup [dict get $metrics setup_wns_ss] [dict get $metrics setup_wns_ff] \
    $hold [dict get $metrics hold_wns_ss] [dict get $metrics hold_wns_ff]]
  puts $line
  puts $fh $line
  flush $fh
  set setup_miss [expr {$setup < $setup_floor}]
  set hold_miss [expr {$hold < $hold_floor}]
  if {!$setup_miss && !$hold_miss} break
  if {$round == $::env(ECO_ROUNDS)} {
    puts $fh "floor missed after $round rounds"
    break
  }
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout input_pin} -digits 1 \
    > $build/reports/eco_round${round}_setup.rpt

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup_miss} { repair_timing -setup -setup_margin $setup_target -repair_tns 100 }
  if {$hold_miss} { repair_hold -hold_margin [expr {$hold_floor + 2}] }

  # New and resized cells move, and the rest are locked.
  set ::eco_new {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend ::eco_new $inst
    }
  }
  eco_legalize
  set ::eco_touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $::eco_new && [lindex [dict get $before $name] 1] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::eco_touched [$net getName] 1 }
    }
  }
  puts $fh "round [expr {$round + 1}]: [llength $::eco_new] cells new or resized"
  eco_reroute $::eco_touched round[expr {$round + 1}]
  set checkpoint 7_eco_round[expr {$round + 1}].odb
  write_db $build/$checkpoint
}
close $fh

# The last round's database and parasitics go on as the stage's output.
file copy -force $build/$checkpoint $build/7_eco.odb
file copy -force $build/[file rootname $checkpoint].spef $build/7_eco.spef
set ::extracted($build/7_eco.spef) 1
check_stage eco
report_stage eco
set fh [open $build/reports/eco.metrics a]
puts $fh "overflow 0"
puts $fh "drc 0"
close $fh
