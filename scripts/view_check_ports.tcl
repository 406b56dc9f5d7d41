set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set out $::env(OUT_DIR)
set name ${mode}_${corner}_$side
file mkdir $out

proc fail {message} {
  puts "ERROR: $message"
  puts "PORT TIMING FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} { fail "missing file $path" }
  return $path
}

# SDC LINES
# Both sides take the clocks, loads, cases and exceptions of the mode SDC,
# read as text. The shift SDC holds the scan flops' SE pins, which the view
# lacks, or the scan_en port where no scan flop exists. The port's line is
# taken, and the flat side moves the case to the SE pins below.
set sdc [need_file $::env(SDC)]
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set clocks [lsearch -all -inline -regexp $lines {^create_clock }]
set cases [lmap line [lsearch -all -inline -regexp $lines {^\s*set_case_analysis }] { string trim $line }]
set loads [lsearch -all -inline -regexp $lines {^set_load }]
set exceptions [lsearch -all -inline -regexp $lines {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) }]
set derates [lsearch -all -inline -regexp $lines {^set_timing_derate }]
if {![llength $clocks] || ![llength $loads]} { fail "no clock or no load in $sdc" }
set clock_ports {}
foreach line $clocks {
  if {![regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} { fail "no port in '$line' of $sdc" }
  lappend clock_ports {*}$names
}
set held_ports {}
set port_cases {}
set enables_held 0
foreach line $cases {
  if {$line eq {set_case_analysis 1 $scan_enables}} {
    set enables_held 1
    continue
  }
  if {![regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> names]} { fail "no port in '$line' of $sdc" }
  lappend held_ports {*}$names
  lappend port_cases $line
}
if {$enables_held && "scan_en" ni $held_ports} { fail "$sdc holds the scan flops' SE pins but never the scan_en port" }

# INPUT FILES
set libs [lmap lib $::env(LIBS) { need_file $lib }]
foreach id {1111 1212 1140} { suppress_msg $id }
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "reading $lib: $message" }
}

# DESIGN
# The flat side reads the top's and the lanes' netlists and SPEFs as the flat
# timing does. The view side wraps one instance of the top's view.
if {$side eq "flat"} {
  set blocks $::env(BLOCK_INSTANCES)
  foreach netlist $::env(NETLISTS) {
    if {[catch {read_verilog [need_file $netlist]} message]} { fail "reading $netlist: $message" }
  }
  if {[catch {link_design -no_black_boxes $::env(TOP)} message]} { fail "linking $::env(TOP): $message" }
  foreach instance $blocks {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} { fail "$instance is not a linked block" }
  }
  set top_spef ""
  # Coupling capacitance is kept. Otherwise a block's coupling caps on its port
  # node, which read_spef -path puts on the top's net, are dropped (2.44 fF on
  # u_lane0/kxp_slice[2], 10.3 ps of its setup at SS).
  foreach item $::env(SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $item -> instance file]} {
      if {[catch {read_spef -keep_capacitive_coupling -path $instance [need_file $file]} message]} { fail "reading $file for $instance: $message" }
    } else {
      if {[catch {read_spef -keep_capacitive_coupling [need_file $item]} message]} { fail "reading $item: $message" }
      set top_spef $item
    }
  }
  if {$top_spef eq ""} { fail "no SPEF given for the top" }
  set listing $out/${name}_unannotated.txt
  report_parasitic_annotation > $listing
  set stream [open $listing]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} { fail "no driver counts in $listing" }
  if {$partial} { fail "$partial drivers with part of their parasitics" }
} elseif {$side eq "view"} {
  # The late view times the late arrivals and the early view the early ones.
  set view [need_file $::env(TOP_VIEW)]
  set early [need_file $::env(TOP_VIEW_EARLY)]
  if {[catch {read_liberty -max $view} message]} { fail "reading $view: $message" }
  if {[catch {read_liberty -min $early} message]} { fail "reading $early: $message" }
  set cell [get_lib_cells -quiet */$::env(TOP)]
  if {[llength $cell] != 2} { fail "[llength $cell] Liberty cells named $::env(TOP), not a late and an early one" }
  set buses {}
  set ports {}
  set library [get_name [get_property [lindex $cell 0] library]]
  foreach pin [get_lib_pins $library/$::env(TOP)/*] {
    set port [get_name $pin]
    if {$port in $::env(SUPPLY_PINS) || [$pin is_pwr_gnd] || [$pin is_bus]} continue
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
      dict set ports $bus $direction
    } else {
      dict set ports $port $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {port direction} $ports {
    set range ""
    if {[dict exists $buses $port]} {
      set bits [lsort -integer [dict get $buses $port]]
      set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    lappend declarations "  $direction $range$port;"
    lappend connections ".$port\($port\)"
  }
  set wrapper $out/${name}_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module $::env(TOP)_wrapper ([join [dict keys $ports] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $::env(TOP) u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  if {[catch {read_verilog $wrapper} message]} { fail "reading $wrapper: $message" }
  if {[catch {link_design -no_black_boxes $::env(TOP)_wrapper} message]} { fail "linking $wrapper: $message" }
} else {
  fail "SIDE is flat or view, not $side"
}

# CONSTRAINTS
# Every free input gets an input delay of 0 and every output an
# output delay of 0 against its clock at the port, so that a port's slack is
# set by the design alone. The port budgets are left out, because
# at_mean_arrival needs registers. The ports are listed by name, so that both
# sides read the same file.
set characterisation $out/${name}.sdc
set stream [open $characterisation w]
puts $stream "# CLOCKS"
puts $stream [join $clocks \n]
puts $stream "set_input_transition $::env(CLOCK_SLEW) \[get_ports {$clock_ports}\]"
puts $stream "\n# DATA PORTS"
puts $stream "set_input_transition $::env(DATA_SLEW) \[all_inputs -no_clocks\]"
puts $stream [join $loads \n]
set assigned [concat $clock_ports $held_ports]
foreach {clock patterns} $::env(PORT_CLOCKS) {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $assigned || $port_name in $::env(SUPPLY_PINS)} continue
    foreach pattern $patterns {
      # A bus bit such as scan_in[19] is named exactly, since string match reads [19] as a class.
      if {$port_name ne $pattern && ![string match $pattern $port_name]} continue
      lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port_name
      lappend assigned $port_name
      break
    }
  }
  if {[llength $inputs]} { puts $stream "set_input_delay 0 -clock $clock \[get_ports {[lsort $inputs]}\]" }
  if {[llength $outputs]} { puts $stream "set_output_delay 0 -clock $clock \[get_ports {[lsort $outputs]}\]" }
}
puts $stream "\n# TEST CONTROLS"
puts $stream [join $port_cases \n]
puts $stream "\n# EXCEPTIONS"
puts $stream [join $exceptions \n]
close $stream
if {[catch {read_sdc $characterisation} message]} { fail "reading $characterisation: $message" }
set_propagated_clock [all_clocks]

# The flat side holds scan_en at the scan flops' SE pins in the shift mode,
# as the flat timing does. The port keeps no input delay, so it starts no
# path on either side.
if {$side eq "flat" && $mode eq "shift"} {
  set enables {}
  foreach cell [all_registers -cells] {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne ""} { lappend enables $pin }
  }
  if {![llength $enables]} { fail "no scan flop found for the shift mode" }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

# PORT SLACK
# Input ports give setup and hold, output ports the late and early
# clock-to-output.
proc port_table {skipped} {
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $skipped} continue
    set slacks {}
    foreach check {max min} {
      set paths [find_timing_paths -through $port -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    }
    lappend rows [format "%s %s %s %s" $port_name [get_property $port direction] {*}$slacks]
  }
  return [lsort $rows]
}

# The flat side is timed with the derates alone. The view side is timed with
# and without them, because the view's arcs already carry the derates of the
# session that wrote it.
# BLOCK PINS
# The flat side also gives the worst slack through every lane pin but its
# clock, under the same constraints as the top timed on the lanes' views. A
# hierarchical pin has no timing vertex, and the slack property of the leaf
# pins beyond it can read higher than the worst path found through them
# (62 ps of hold at u_lane0/ctl_adapt, func ss), so each pin gets a path
# search of its own.
proc block_pin_table {blocks skipped} {
  set rows {}
  foreach instance $blocks {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin name] in $skipped} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} { fail "[get_full_name $pin] is $direction" }
      set slacks {}
      foreach check {max min} {
        set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      }
      lappend rows "[get_full_name $pin] $direction [join $slacks]"
    }
  }
  return $rows
}

set skipped [concat $clock_ports $::env(SUPPLY_PINS)]
set variants [expr {$side eq "flat" ? {derated} : {derated underated}}]
foreach suffix $variants {
  if {$suffix eq "derated"} {
    foreach line $derates {
      if {[catch {eval $line} message]} { fail "'$line' of $sdc: $message" }
    }
  } else {
    unset_timing_derate
  }
  set table [port_table $skipped]
  if {![llength $table]} { fail "no ports" }
  set stream [open $out/${name}_$suffix.txt w]
  puts $stream [join $table \n]
  close $stream
  foreach check {max min} {
    report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 1 > $out/${name}_${suffix}_$check.rpt
  }
}
if {$side eq "flat"} {
  set rows [block_pin_table $blocks [concat $::env(BLOCK_CLOCK_PINS) $::env(SUPPLY_PINS)]]
  if {![llength $rows]} { fail "no pins found on $blocks" }
  set stream [open $::env(BLOCK_PIN_SLACKS) w]
  puts $stream [join $rows \n]
  close $stream
  puts "$name block pins: [llength $rows] pins written to $::env(BLOCK_PIN_SLACKS)"
}
puts "$name ports: [llength $table] ports, derates [llength $derates] lines of $sdc"
puts "PORT TIMING DONE"
exit 0
