source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/hold.tcl
source $::env(FLOW_DIR)/eco/vt_swap.tcl

read_checkpoint 7_eco.odb
set_flow_dont_use
set ::clock_tree_built 1
set_layer_parasitics
stage_parasitics 7_eco.odb
load_constraints
stage_parasitics 7_eco.odb

# SLEW ROUND
# The route stage repairs slew on the global-route estimate. In the
# derivative lane's release build an INVx1 drove a kernel macro's data input
# over 84 um of routed wire, and the input read 349 ps at SS once extracted,
# over the 320 ps slew limit. The driver of each net over 290 ps, which
# leaves 10% for the difference from sign-off's extraction, takes the next
# faster threshold voltage of the same cell. That keeps every wire, so the
# extracted parasitics stay exact. Hold at FF must stay at or above
# ECO_HOLD_FLOOR. The stage stops if a net is left over the limit itself.
# The platform's delay cells (HB*) are barred by PNR_DONT_USE, but hold
# repair places them, and they may take a faster threshold voltage too. A
# hold buffer's own output read 322.6 ps on a kernel macro input whose hold
# slack was 300 ps.
proc slew_faster {master} {
  if {[regexp {^(HB.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return [lmap step [dict get {R {L SL} L {SL} SL {}} $vt] { string cat ${base}_ASAP7_75t_ $step }]
  }
  return [vt_faster $master]
}

proc worst_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} { error "no timing pin for [$iterm getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

set target 290.0
set limit 320.0
set block [ord::get_db_block]
set fh [open $build/reports/eco_slew.rpt w]
puts $fh "slew round on extracted parasitics: target $target ps at SS, hold floor $::env(ECO_HOLD_FLOOR) ps at FF"
set swaps 0
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set slew [worst_net_slew $net]
  if {$slew <= $target} continue
  set inst [$driver getInst]
  set before [[$inst getMaster] getName]
  set done 0
  if {[vt_swappable $inst]} {
    foreach master [slew_faster $before] {
      vt_swap_master $inst $master
      set after [worst_net_slew $net]
      if {$after <= $target && [vt_hold_ff] >= $::env(ECO_HOLD_FLOOR)} {
        puts $fh [format "%s %s %s -> %s: %.1f ps -> %.1f ps" [$net getName] [$inst getName] $before $master $slew $after]
        incr swaps
        set done 1
        break
      }
    }
    if {!$done} { vt_swap_master $inst $before }
  }
  if {!$done} {
    puts $fh [format "%s %s %s: %.1f ps left" [$net getName] [$inst getName] $before $slew]
    if {$slew > $limit} { incr left }
  }
}
puts $fh "swaps $swaps, nets left over the limit $left"
puts "slew round: $swaps swaps, $left nets left over $limit ps"
if {$left} {
  close $fh
  error "slew round left $left nets over $limit ps, see $build/reports/eco_slew.rpt"
}

# CLOCK SLEW ROUND
# The clock tree must stay within 60 ps at every pin and corner, and the tree
# stage sizes it on the placement estimate. The derivative lane's release
# build read 60.4 ps at SS on one trunk pin after routing, and the
# derivative top 67.0 ps on a repeater chain's input. The driver of each
# clock net over 57 ps takes the next faster threshold voltage, with the
# same margin for sign-off's extraction and the same hold floor as above.
# A net still over is reported and left to the clock report.
set clock_target 57.0
set clock_swaps 0
set clock_left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set before [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|ICG)} $before]} continue
  set slew [worst_net_slew $net]
  if {$slew <= $clock_target} continue
  set kept $before
  set best $slew
  foreach master [vt_faster $before] {
    vt_swap_master $inst $master
    set after [worst_net_slew $net]
    if {$after < $best && [vt_hold_ff] >= $::env(ECO_HOLD_FLOOR)} {
      set kept $master
      set best $after
      if {$after <= $clock_target} break
    }
  }
  vt_swap_master $inst $kept
  if {$kept ne $before} {
    puts $fh [format "clock %s %s %s -> %s: %.1f ps -> %.1f ps" [$net getName] [$inst getName] $before $kept $slew $best]
    incr clock_swaps
  }
  if {$best > $clock_target} {
    puts $fh [format "clock %s %s %s: %.1f ps left" [$net getName] [$inst getName] $kept $best]
    incr clock_left
  }
}
puts $fh "clock swaps $clock_swaps, clock nets left over $clock_target ps $clock_left"
close $fh
puts "clock slew round: $clock_swaps swaps, $clock_left nets left over $clock_target ps"

# The wires are those of the ECO stage's routing, so its SPEF stays exact and
# is kept newer than the database.
set fh [open $build/reports/eco.metrics]
set routed [read $fh]
close $fh
write_db $build/7_eco.odb
file mtime $build/7_eco.spef [clock seconds]
report_stage eco
set fh [open $build/reports/eco.metrics a]
foreach key {overflow drc} {
  if {![regexp -line "^$key (\\S+)" $routed -> value]} { error "no $key in the ECO stage's metrics" }
  puts $fh "$key $value"
}
close $fh
