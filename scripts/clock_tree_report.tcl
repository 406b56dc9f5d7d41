set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]
set limited_clocks [expr {[info exists ::env(LIMITED_CLOCKS)] ? $::env(LIMITED_CLOCKS) : "dsp_clk"}]

proc fail {message} {
  puts "ERROR: $message"
  puts "CLOCK TREE FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} { fail "missing file $path" }
  return $path
}

# LIBRARIES
# Known faults of the platform's Liberty files, harmless here
foreach id {1111 1212 1140} {
  if {[llength [info commands suppress_message]]} { suppress_message STA $id } else { suppress_msg $id }
}
foreach lib $::env(LIBS) {
  if {[catch {read_liberty [need_file $lib]} message]} { fail "reading $lib: $message" }
}

# DESIGN
# A database is read in OpenROAD. For the flat top, sta reads every level's
# netlist, and each block's SPEF goes to its instances.
set parasitics "none"
if {[info exists ::env(DB)]} {
  if {[catch {read_db [need_file $::env(DB)]} message]} { fail "reading $::env(DB): $message" }
} else {
  foreach netlist $::env(NETLISTS) {
    if {[catch {read_verilog [need_file $netlist]} message]} { fail "reading $netlist: $message" }
  }
  if {[catch {link_design $::env(TOP)} message]} { fail "linking $::env(TOP): $message" }
}

set sdc [need_file $::env(SDC)]
if {[catch {read_sdc $sdc} message]} { fail "reading $sdc: $message" }

if {[info exists ::env(SPEF)] && [llength $::env(SPEF)]} {
  foreach item $::env(SPEF) {
    lassign [split $item =] path file
    if {$file eq ""} {
      set file $path
      set path ""
    }
    need_file $file
    # Coupling capacitance is kept. Otherwise a block's coupling caps on its port
    # node, which read_spef -path puts on the top's net, are dropped (2.44 fF on
    # u_lane0/kxp_slice[2], 10.3 ps of its setup at SS).
    if {$path eq ""} {
      set failed [catch {read_spef -keep_capacitive_coupling $file} message]
    } else {
      set failed [catch {read_spef -keep_capacitive_coupling -path $path $file} message]
    }
    if {$failed} { fail "reading $file: $message" }
  }
  set parasitics "SPEF"
} elseif {[info exists ::env(DB)]} {
  source [need_file $::env(PLATFORM_DIR)/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift the case on scan_en is lifted here. No clock arc depends on it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# A pin is on a clock's tree when the clock reaches it. A sink is an input
# that the clock reaches on a cell whose outputs it does not reach: flop and
# latch clock pins, and the macros' clock pins.
set network {}
set passing {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  lappend network $pin
  if {[get_property $pin direction] eq "output"} {
    dict set passing [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set sinks {}
set tree_cells 0
foreach pin $network {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] eq "input" && ![dict exists $passing [get_full_name $cell]]} {
    lappend sinks $pin
  }
}
foreach name [dict keys $passing] {
  set cell [get_cells $name]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { incr tree_cells }
}

# A level's tree is built when every sink and clock gate is driven by a cell of
# its own module. One that hangs on a port or a block pin shows a level
# without a tree, in the flat session too.
set unbuffered {}
set driven {}
foreach pin $network {
  if {[get_property $pin direction] ne "input"} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {![dict exists $driven $key]} {
    dict set driven $key [llength [get_pins -quiet -of_objects $net -filter "direction==output && is_hierarchical==0"]]
  }
  if {[dict get $driven $key] == 0} { lappend unbuffered [get_full_name $pin] }
}

puts "mode $mode, corner $corner, parasitics $parasitics"
puts "clock network: [llength $network] pins, [llength $sinks] sinks, $tree_cells buffers and inverters"
if {![llength $sinks]} { fail "no clock sink found" }
if {$tree_cells == 0 || [llength $unbuffered]} {
  puts "[llength $unbuffered] sinks and clock gates hang on a port or block pin, first [lrange $unbuffered 0 2]"
  puts "the tree is not built: ideal clocks, nothing to judge"
  puts "CLOCK TREE N/A"
  exit 3
}

# INSERTION AND SKEW
# The insertion delay of a sink is the late arrival of its active edge, from
# the clock port with no source latency. Skew is the spread of those arrivals.
set verdict PASS
set arrivals {}
foreach pin $sinks {
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    set edge rise
    if {[get_property $pin is_register_clock] && [string match {*DFFL*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set edge fall
    }
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival eq "" || ![string is double $arrival]} { fail "no arrival at [get_full_name $pin]" }
    dict lappend arrivals $name [list $arrival [get_full_name $pin]]
  }
}

# SPOT PINS
# The same pins and format as the flat timing, so that the two can be compared.
# They are read after the sinks, because sta crashed when the first arrival
# asked for after set_propagated_clock was one of these.
if {[info exists ::env(SPOT_PINS)]} {
  foreach spot $::env(SPOT_PINS) {
    set pin [get_pins -quiet $spot]
    if {$pin eq ""} { fail "no pin $spot" }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e9} { fail "no clock arrival at $spot" }
    }
    puts [format "clock arrival %-40s late %7.1f ps  early %7.1f ps" $spot $late $early]
  }
}

foreach clock [lsort [dict keys $arrivals]] {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr {$late - $early}]
  set judged [expr {[lsearch -exact $limited_clocks $clock] >= 0}]
  set status "not judged, no limit"
  if {$judged} {
    set status PASS
    if {$late > $insertion_limit || $skew > $skew_limit} {
      set status FAIL
      set verdict FAIL
    }
  }
  puts [format "%-8s sinks %6d  insertion %7.1f to %7.1f ps  skew %6.1f ps  (limits %.0f, %.0f)  %s" \
    $clock [llength $sorted] $early $late $skew $insertion_limit $skew_limit $status]
  puts "  earliest $early_pin"
  puts "  latest   $late_pin"
}
foreach clock $limited_clocks {
  if {![dict exists $arrivals $clock]} { fail "clock $clock reaches no sink" }
}

# CLOCK SLEW
# Sign-off holds the clock tree to 60 ps at TT. We hold it to that at every
# corner, and to the SDC's clock-path limit where that is tighter.
set slew_limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 60.0}]
set text [read [open $sdc]]
foreach line [split $text \n] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    if {![regexp {(-?[0-9.]+)} [regsub -all {\[[^\]]*\]} [regsub -all -- {-clock_path|-data_path|-rise|-fall} $arguments ""] ""] -> value]} {
      fail "unparsed line '$line' in $sdc"
    }
    if {$value < $slew_limit} { set slew_limit $value }
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $network {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_limit} { incr over }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set status [expr {$over ? "FAIL" : "PASS"}]
if {$over} { set verdict FAIL }
puts [format "clock slew: worst %.1f ps at %s, %d of %d pins over %.1f ps  %s" \
  $worst_slew $worst_pin $over [llength $network] $slew_limit $status]

# Without wires the figures are only an estimate, so they are never a pass.
if {$parasitics eq "none"} {
  puts "no parasitics: wires are not counted ($verdict without them)"
  puts "CLOCK TREE N/A"
  exit 3
}
puts "CLOCK TREE $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
