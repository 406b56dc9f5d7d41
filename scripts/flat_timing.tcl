set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set name ${mode}_$corner
file mkdir $out

proc fail {message} {
  puts "ERROR: $message"
  puts "FLAT TIMING FAIL"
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
# Every file and every block's SPEF is checked before the long reads start.
set libs [lmap lib $::env(LIBS) { need_file $lib }]
set netlists [lmap netlist $::env(NETLISTS) { need_file $netlist }]
set sdc [need_file $::env(SDC)]
set blocks $::env(BLOCK_INSTANCES)
set top_spef ""
set block_spef {}
foreach item $::env(SPEF) {
  if {[regexp {^([^=]+)=(.+)$} $item -> instance file]} {
    if {$instance ni $blocks} { fail "SPEF given for $instance, which is not one of the blocks ($blocks)" }
    if {[dict exists $block_spef $instance]} { fail "two SPEF files given for $instance" }
    dict set block_spef $instance [need_file $file]
  } elseif {$top_spef ne ""} {
    fail "two SPEF files given for the top: $top_spef and $item"
  } else {
    set top_spef [need_file $item]
  }
}
if {$top_spef eq ""} { fail "no SPEF given for the top" }
foreach instance $blocks {
  if {![dict exists $block_spef $instance]} { fail "no SPEF given for $instance" }
}

# LIBRARIES
# One corner a session. With several corners loaded, read_spef -corner keeps
# only the last file read for each corner.
foreach id {1111 1212 1140} { suppress_msg $id }
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "reading $lib: $message" }
}
puts "$name liberty: [llength $libs] files, [file tail [lindex $libs 0]] first"

# FLAT NETLIST
# The top's netlist comes first. Each block's netlist defines the module that
# the top instantiates, so its Liberty view must not be read here.
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} { fail "reading $netlist: $message" }
  puts "$name netlist: $netlist"
}
if {[catch {link_design -no_black_boxes $::env(TOP)} message]} { fail "linking $::env(TOP): $message" }
foreach instance $blocks {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a linked block: its netlist is missing"
  }
}

# Physical-only cells have no Liberty view, and every other leaf must have one.
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} { lappend unbound "[get_full_name $cell] ($master)" }
}
if {[llength $unbound]} { fail "[llength $unbound] cells without a Liberty view, first [lrange $unbound 0 2]" }

# PARASITICS
# Coupling capacitance is kept. Otherwise a block's coupling caps on its port
# node, which read_spef -path puts on the top's net, are dropped (2.44 fF on
# u_lane0/kxp_slice[2], 10.3 ps of its setup at SS).
if {[catch {read_spef -keep_capacitive_coupling $top_spef} message]} { fail "reading $top_spef: $message" }
puts "$name spef: top $top_spef"
foreach instance $blocks {
  set file [dict get $block_spef $instance]
  if {[catch {read_spef -keep_capacitive_coupling -path $instance $file} message]} { fail "reading $file for $instance: $message" }
  puts "$name spef: $instance $file"
}

# A driver left without parasitics is accepted only when nothing loads its net:
# unused input ports, the tree's dummy loads and dead buffers.
set listing $out/${name}_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set stream [open $listing]
set lines [split [string trimright [read $stream]] \n]
close $stream
set section ""
set counts {}
set floating {}
set loaded {}
set partial {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} continue
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> driver]} { fail "unparsed line '$line' in $listing" }
  if {$section eq "partially unannotated"} {
    lappend partial $driver
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    if {[get_ports -quiet $driver] eq ""} { fail "unannotated driver $driver is neither a pin nor a port" }
    set net [get_nets -quiet $driver]
  }
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$loads > 0} { lappend loaded $driver } else { lappend floating $driver }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $counts $section]} { fail "no count of $section drivers in $listing" }
}
set listed [expr {[llength $floating] + [llength $loaded] + [llength $partial]}]
set found [expr {[dict get $counts unannotated] + [dict get $counts "partially unannotated"]}]
if {$listed != $found} { fail "$listing counts $found drivers and lists $listed" }
puts "$name parasitics: [llength $loaded] loaded nets without parasitics, [llength $partial] with part of them,\
  [llength $floating] drivers with no load"
if {[llength $loaded] || [llength $partial]} {
  set by_level {}
  foreach driver $loaded {
    dict incr by_level [expr {[regexp {^(u_lane\d+)/} $driver -> instance] ? $instance : "top"}]
  }
  fail "[llength $loaded] loaded nets without parasitics by level ($by_level), [llength $partial] with part of them,\
    first [lrange [concat $loaded $partial] 0 2]"
}

# CONSTRAINTS
# Read once the wires are, with the tree taken as built, so that the port
# budgets count from the registers' mean arrival on the routed tree.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "reading $sdc: $message" }
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  puts "$name port budgets: $clock counts from $pin"
}

# Every register must be clocked and every endpoint constrained, or a path
# would go unreported.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![finite [get_property $pin arrival_max_rise]] && ![finite [get_property $pin arrival_max_fall]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins without a clock arrival, first [lrange $unclocked 0 2]" }
set listing $out/${name}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set stream [open $listing]
set lines [split [string trim [read $stream]] \n]
close $stream
set unconstrained {}
set count 0
foreach line $lines {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} { fail "unparsed line '$line' in $listing" }
  lappend unconstrained $endpoint
}
if {$count != [llength $unconstrained]} { fail "$listing counts $count endpoints and lists [llength $unconstrained]" }
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 2]"
}

# CLOCK ARRIVAL
# The same pins and format as the flat clock report, so that the two can be compared.
if {[info exists ::env(SPOT_PINS)]} {
  foreach spot $::env(SPOT_PINS) {
    set pin [get_pins -quiet $spot]
    if {$pin eq ""} { fail "no pin $spot" }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} { fail "no clock arrival at $spot" }
    puts [format "clock arrival %-40s late %7.1f ps  early %7.1f ps" $spot $late $early]
  }
}

# SLACK
# All endpoints, which include the port budgets, and register to register alone.
proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set verdict PASS
set fields {slew capacitance fanout input_pin net}
foreach side {max min} check {setup hold} {
  set all [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {![finite $all]} { fail "no $check path" }
  set internal [worst $side -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  if {$internal eq ""} { fail "no register to register $check path" }
  set from_ports [worst $side -from [all_inputs -no_clocks]]
  set to_ports [worst $side -to [all_outputs]]
  if {$from_ports eq "" || $to_ports eq ""} { fail "no $check path at the ports" }
  set ports [expr {min($from_ports, $to_ports)}]

  set status [expr {$all < 0 ? "FAIL" : "PASS"}]
  if {$all < 0} { set verdict FAIL }
  puts [format "%-6s %-3s %-6s all %8.1f ps  TNS %10.1f ps  register to register %8.1f ps  ports %8.1f ps  %s" \
    $mode $corner $check $all $tns $internal $ports $status]

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 \
    > $out/${name}_$check.rpt
  report_checks -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 10 -endpoint_path_count 1 -fields $fields -digits 1 -format full_clock_expanded \
    > $out/${name}_${check}_internal.rpt
}

puts "FLAT TIMING $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
