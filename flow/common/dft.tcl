# SCAN FLOP SWAP

proc scan_twin {master} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavor]} {
    return SDFH${drive}_$flavor
  }
  return ""
}

# SDFH has the same D, CLK and QN as DFFHQN, so the swap keeps the function
# path's polarity. The odb's swapMaster refuses masters with more pins, so
# each flop is made anew under its own name. SI is left open until the chains
# are stitched.
proc scan_swap {report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[string match ICG* $master]} continue
    set twin [scan_twin $master]
    if {$twin eq "" || [matches_any [$inst getName] $::env(SCAN_EXCLUDE)]} {
      lappend kept "[$inst getName] $master"
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no master $twin for [$inst getName]" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  set fh [open $report w]
  puts $fh "swapped $swapped"
  puts $fh "not_scanned [llength $kept]"
  foreach line $kept { puts $fh "  $line" }
  close $fh
  puts "scan swap: $swapped flops, [llength $kept] left out (see $report)"
}

# CLOCK DOMAINS
# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CHAIN STITCHING
# Each clock's scan flops are split over its chains in vertical strips, left
# to right by chain number. A chain runs down the left half of its strip and
# up the right half, so it starts and ends near the north edge, where the
# scan ports are. SDFH has only QN, so the shifted data inverts at every stage.
proc scan_stitch {report} {
  set block [ord::get_db_block]
  set chains {}
  set index 0
  foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] in out clock
    dict lappend chains $clock [list $index $in $out]
    incr index
  }

  set flops {}
  set foreign {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      lappend foreign "[$inst getName] ($clock)"
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
  }
  if {[llength $foreign]} {
    error "[llength $foreign] scan flops on a clock without a chain: [lrange $foreign 0 4]"
  }

  set fh [open $report w]
  dict for {clock members} $chains {
    if {![dict exists $flops $clock]} { error "no scan flop on $clock" }
    set sorted [lsort -integer -index 0 [dict get $flops $clock]]
    set count [llength $members]
    set total [llength $sorted]
    for {set strip 0} {$strip < $count} {incr strip} {
      lassign [lindex $members $strip] number in out
      set part [lrange $sorted [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
      set half [expr {[llength $part] / 2}]
      set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $part 0 $half-1]] \
        [lsort -integer -index 1 [lrange $part $half end]]]
      set order [lmap item $order { lindex $item 2 }]
      set order [move_from_end $order]
      connect_chain $block $order $in $out
      puts $fh "chain $number $in $out $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
  }
  close $fh
  puts "scan stitch: [llength $::env(SCAN_CHAINS)] chains (see $report)"
}

# A chain must not end on a synchronizer's first stage, nor on a flop whose
# QN already drives a port.
proc move_from_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $order $i]
    set net [[$inst findITerm QN] getNet]
    if {![matches_any [$inst getName] $::env(SCAN_NOT_LAST)] && [llength [$net getBTerms]] == 0} {
      return [concat [lreplace $order $i $i] [list $inst]]
    }
  }
  error "no flop may end this chain"
}

proc connect_chain {block order in out} {
  set port [$block findBTerm $in]
  if {$port eq "NULL"} { error "no port $in" }
  set net [$port getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low: drop the tie, and the buffer that
  # synthesis may have put after it, and hang the port on the last flop's QN.
  # A buffer left driving the old net would keep the port's name in the
  # written netlist and give the port a second driver there.
  set port [$block findBTerm $out]
  if {$port eq "NULL"} { error "no port $out" }
  set old [$port getNet]
  $port disconnect
  remove_unloaded $old

  # A buffer drives the port, so that the last flop's QN meets no port.
  set name [string map {[ _ ] {}} $out]
  set master [[ord::get_db] findMaster [lindex $::env(MIN_BUF) 0]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set port_net [$block findNet $out]
  if {$port_net eq "NULL"} { set port_net [odb::dbNet_create $block $out] }
  [$buffer findITerm [lindex $::env(MIN_BUF) 1]] connect $net
  [$buffer findITerm [lindex $::env(MIN_BUF) 2]] connect $port_net
  $port connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
}

# Ties, buffers and inverters that drive only this net, and the net itself,
# back to the first net that still has a load.
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && ![string match {[TBI][IUN][EFV]*} [[$driver getMaster] getName]]} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
  }
}
