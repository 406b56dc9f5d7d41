# THRESHOLD-VOLTAGE SWAPS ON EXTRACTED PARASITICS
# A cell swapped to another threshold voltage of the same cell keeps its
# footprint, pins and wires, so the extracted parasitics of the routed
# database stay exact and the swap needs no reroute. The repair's own wire
# estimate does not enter: each candidate is timed on the extracted
# parasitics, and only a swap that raises the worst path's endpoint slack at
# SS and keeps hold at FF at or above the hold floor stays.
#
# Order of speed in the kit: R (slowest), L, SL. A data cell on the worst path
# goes one or two steps faster; registers, clock gates, latches, the clock
# network and dont_touch cells are left alone.

proc vt_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return {} }
  set faster [dict get {R {L SL} L {SL} SL {}} $vt]
  set found {}
  foreach step $faster {
    set name ${base}_ASAP7_75t_$step
    set dont_use 0
    foreach pattern $::env(PNR_DONT_USE) { if {[string match $pattern $name]} { set dont_use 1 } }
    if {$dont_use} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    lappend found $name
  }
  return $found
}

proc vt_swappable {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc vt_swap_master {inst master} {
  set db_master [[ord::get_db] findMaster $master]
  if {![$inst swapMaster $db_master]} { error "VT swap: [$inst getName] to $master failed" }
}

proc vt_hold_ff {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
}

# Swaps until the worst setup slack at SS reaches target_ps, no candidate
# raises the worst endpoint, or max_swaps are made. Returns the list of
# {instance old new} swaps made, which the caller writes to its report.
proc vt_swap_repair {target_ps hold_floor_ps max_swaps report} {
  set block [ord::get_db_block]
  set ss [sta::find_scene ss]
  set swaps {}
  set fh [open $report w]
  puts $fh "VT swaps on extracted parasitics: target $target_ps ps at SS, hold floor $hold_floor_ps ps at FF"
  set stuck {}
  while {[llength $swaps] < $max_swaps} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
    if {$wns >= $target_ps} break
    set ends [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
    set chosen ""
    foreach path_end $ends {
      set end_pin [get_full_name [get_property $path_end endpoint]]
      if {$end_pin ni $stuck} { set chosen $path_end; break }
    }
    if {$chosen eq ""} { puts $fh "every one of the worst 50 endpoints is stuck"; break }
    set end_pin [get_full_name [get_property $chosen endpoint]]
    set end_slack [get_property $chosen slack]
    if {$end_slack >= $target_ps} break
    set candidates {}
    foreach point [get_property $chosen points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || ![vt_swappable $inst]} continue
      lappend candidates $inst
    }
    set best {}
    set best_gain 0.05
    foreach inst $candidates {
      set old [[$inst getMaster] getName]
      foreach new [vt_faster $old] {
        vt_swap_master $inst $new
        set slack [get_property [get_pins $end_pin] slack_max]
        set hold [vt_hold_ff]
        vt_swap_master $inst $old
        set gain [expr {$slack - $end_slack}]
        if {$hold >= $hold_floor_ps && $gain > $best_gain} {
          set best [list $inst $old $new $slack $hold]
          set best_gain $gain
        }
      }
    }
    if {$best eq ""} {
      puts $fh [format "stuck at %s (%.1f ps): no swap on its path raises it" $end_pin $end_slack]
      lappend stuck $end_pin
      continue
    }
    lassign $best inst old new slack hold
    vt_swap_master $inst $new
    lappend swaps [list [$inst getName] $old $new]
    puts $fh [format "%-40s %-28s -> %-28s endpoint %s %.1f -> %.1f ps, hold FF %.1f ps" \
      [$inst getName] $old $new $end_pin $end_slack $slack $hold]
    flush $fh
  }
  set wns [sta::time_sta_ui [sta::worst_slack_scene $ss max]]
  puts $fh [format "%d swaps; worst setup at SS %.1f ps, hold at FF %.1f ps" [llength $swaps] $wns [vt_hold_ff]]
  close $fh
  return $swaps
}
