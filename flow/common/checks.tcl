# CONSTRAINT COVERAGE
# Items that match a pattern in ignore (for example */SI before the chains are
# stitched) are left out; anything else that check_setup lists stops the stage.
proc check_constraints {tag {ignore {}}} {
  set report $::env(BUILD_DIR)/reports/${tag}_check_setup.rpt
  check_setup -verbose > $report
  set fh [open $report]
  set lines [split [read $fh] \n]
  close $fh
  set problems {}
  set heading ""
  set listed 0
  foreach line [concat $lines [list "Warning: end"]] {
    if {[string match "Warning:*" $line]} {
      if {$heading ne "" && ($listed || ![regexp {^Warning: There (is|are) \d+} $heading])} {
        lappend problems "$heading ($listed items left after ignoring [join $ignore ,])"
      }
      set heading $line
      set listed 0
    } elseif {[regexp {^\s+(\S+)} $line -> item] && ![matches_any $item $ignore]} {
      incr listed
    }
  }
  if {[llength $problems]} {
    error "constraints of $tag are incomplete, see $report:\n[join $problems \n]"
  }
  puts "check_setup clean ($report[expr {[llength $ignore] ? ", ignoring $ignore" : ""}])"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# MACRO PLACEMENT
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend errors "$name is off the manufacturing grid" }
    foreach {other obox} $boxes {
      if {[$box xMin] < [lindex $obox 2] && [lindex $obox 0] < [$box xMax] &&
          [$box yMin] < [lindex $obox 3] && [lindex $obox 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} { error "illegal macro placement:\n[join $errors \n]" }
  puts "macro placement legal ([expr {[llength $boxes] / 2}] macros)"
}

# SUPPLY CONNECTIONS
proc check_supply {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on a supply net: [lrange $open 0 9]"
  }
  puts "every supply pin is connected"
}

proc check_stage {tag {ignore {}}} {
  check_macros
  check_supply
  check_constraints $tag $ignore
}
