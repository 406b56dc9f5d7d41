set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set name ${mode}_$corner
file mkdir $out

proc fail {message} {
  puts "ERROR: $message"
  puts "LANE VIEWS FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} { fail "missing file $path" }
  return $path
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

# INPUT FILES
set libs [lmap lib $::env(LIBS) { need_file $lib }]
set view [need_file $::env(BLOCK_VIEW)]
set early [expr {[info exists ::env(BLOCK_VIEW_EARLY)] ? [need_file $::env(BLOCK_VIEW_EARLY)] : ""}]
set netlist [need_file $::env(NETLIST)]
set spef [need_file $::env(SPEF)]
set sdc [need_file $::env(SDC)]
set blocks $::env(BLOCK_INSTANCES)
set clock_pins $::env(BLOCK_CLOCK_PINS)
set skipped [concat $clock_pins $::env(BLOCK_SUPPLY_PINS)]

# LIBRARIES AND NETLIST
# The top alone, with each lane bound to the lane's view of this corner.
foreach id {1111 1212 1140} { suppress_msg $id }
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "reading $lib: $message" }
}
# The late view times the late arrivals and the early view the early ones.
if {$early eq ""} {
  if {[catch {read_liberty $view} message]} { fail "reading $view: $message" }
} else {
  if {[catch {read_liberty -max $view} message]} { fail "reading $view: $message" }
  if {[catch {read_liberty -min $early} message]} { fail "reading $early: $message" }
}
if {[catch {read_verilog $netlist} message]} { fail "reading $netlist: $message" }
if {[catch {link_design -no_black_boxes $::env(TOP)} message]} { fail "linking $::env(TOP): $message" }
set stream [open $view]
set head [read $stream 4096]
close $stream
if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> view_library]} { fail "no library name in $view" }
set block_cell ""
foreach instance $blocks {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell is_hierarchical]} { fail "$instance is not a leaf cell of the view" }
  set block_cell [get_lib_cells -of_objects $cell]
  set library [get_name [get_property $block_cell library]]
  if {$library ne $view_library} { fail "$instance is bound to $library, not to $view_library of $view" }
}
puts "$name view: $view for $blocks"

set unbound {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} { lappend unbound "[get_full_name $cell] ($master)" }
}
if {[llength $unbound]} { fail "[llength $unbound] cells without a Liberty view, first [lrange $unbound 0 2]" }

# PARASITICS
if {[catch {read_spef -keep_capacitive_coupling $spef} message]} { fail "reading $spef: $message" }
set listing $out/${name}_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
  fail "no driver counts in $listing"
}
set loaded {}
foreach {-> driver} [regexp -all -inline -line {^ (\S+)$} $text] {
  set pin [get_pins -quiet $driver]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} { lappend loaded $driver }
}
if {[llength $loaded] || $partial} {
  fail "[llength $loaded] loaded nets without parasitics and $partial with part of them, first [lrange $loaded 0 2]"
}
puts "$name spef: $spef, $unannotated drivers with no load unannotated"

# CONSTRAINTS
# The flat side's characterisation SDC, with the mode SDC's derates, and the
# lanes' views underated as the mode SDC leaves them: the budgets of the mode
# SDC count from the registers' mean arrival, which differs between the two
# sessions (12.8 ps at the sample ports, func ss, release 1.0).
set ::clock_tree_built 1
if {[catch {read_sdc [need_file $::env(CHARACTERISATION_SDC)]} message]} { fail "reading $::env(CHARACTERISATION_SDC): $message" }
set_propagated_clock [all_clocks]
set stream [open $sdc]
set derates [lsearch -all -inline -regexp [split [read $stream] \n] {^set_timing_derate }]
close $stream
foreach line $derates {
  if {[catch {eval $line} message]} { fail "'$line' of $sdc: $message" }
}
set lane_cells [get_lib_cells */[get_property [lindex [get_cells [lindex $blocks 0]] 0] ref_name]]
set_timing_derate -cell_delay -early 1.0 $lane_cells
set_timing_derate -cell_delay -late 1.0 $lane_cells

# The shift mode holds scan_en at the scan flops' SE pins, as the flat timing
# does, so that the top's clock gates stay open. The lanes' scan_en pins are
# held too, because the flat timing holds every scan flop inside them.
if {$mode eq "shift"} {
  set enables {}
  foreach cell [all_registers -cells] {
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $cell]/SE]
    if {$pin ne ""} { lappend enables $pin }
  }
  if {![llength $enables]} { fail "no scan flop found for the shift mode" }
  foreach instance $blocks { lappend enables [get_pins $instance/scan_en] }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

foreach instance $blocks {
  foreach port $clock_pins {
    set pin [get_pins $instance/$port]
    if {![finite [get_property $pin arrival_max_rise]]} { fail "no clock arrival at $instance/$port" }
  }
}

# SLACK AT THE LANE PINS
# Found as the flat side finds it, through each pin.
proc pin_table {blocks skipped} {
  set rows {}
  foreach instance $blocks {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin name] in $skipped || [[$pin liberty_port] is_pwr_gnd]} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set slacks {}
      foreach side {max min} {
        set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        lappend slacks [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
      }
      set held [sta::pin_sim_logic_value $pin]
      lappend rows [format "%s %s %s %s %s" [get_full_name $pin] $direction {*}$slacks [expr {$held in {0 1} ? "held$held" : "free"}]]
    }
  }
  return $rows
}

set table [pin_table $blocks $skipped]
if {![llength $table]} { fail "no pins found on $blocks" }
set stream [open $::env(TABLE) w]
puts $stream [join $table \n]
close $stream
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins -of_objects [get_cells $blocks] -filter "direction != internal"] \
    -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance input_pin} -digits 1 \
    > $out/${name}_lanes_$side.rpt
}
puts "$name lane pins: [llength $table] pins written to $::env(TABLE)"

puts "LANE VIEWS DONE"
exit 0
