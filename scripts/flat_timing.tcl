set mode $::env(MODE)
set out $::env(OUT_DIR)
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

# LIBRARIES
# Known faults of the platform's Liberty files, harmless here
foreach id {1111 1212 1140} {
  if {[llength [info commands suppress_message]]} { suppress_message STA $id } else { suppress_msg $id }
}
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    if {[catch {read_liberty -corner $corner [need_file $lib]} message]} { fail "reading $lib: $message" }
  }
}

# FLAT NETLIST
# The top's netlist comes first. Each block's netlist defines the module that
# the top instantiates, so its Liberty view must not be read here.
foreach netlist $::env(NETLISTS) {
  if {[catch {read_verilog [need_file $netlist]} message]} { fail "reading $netlist: $message" }
}
if {[catch {link_design $::env(TOP)} message]} { fail "linking $::env(TOP): $message" }
foreach instance $::env(BLOCK_INSTANCES) {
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
# One SPEF a level and corner: the top's as it is, each block's under its
# instance. ASAP7 has one RC set, so both corners may name the same files.
set annotated 0
foreach corner $corners {
  set key SPEF_[string toupper $corner]
  if {![info exists ::env($key)] || ![llength $::env($key)]} continue
  foreach item $::env($key) {
    set parts [split $item =]
    if {[llength $parts] == 2} {
      lassign $parts path file
      set failed [catch {read_spef -corner $corner -path $path [need_file $file]} message]
    } else {
      set file [need_file $item]
      set failed [catch {read_spef -corner $corner $file} message]
    }
    if {$failed} { fail "reading $file: $message" }
  }
  incr annotated
}
if {$annotated == 0} {
  if {![info exists ::env(ALLOW_NO_SPEF)] || !$::env(ALLOW_NO_SPEF)} {
    fail "no SPEF given (SPEF_SS, SPEF_FF)"
  }
  puts "no parasitics: wires are not counted, so these figures are not a sign-off result"
} elseif {$annotated != [llength $corners]} {
  fail "SPEF given for $annotated of [llength $corners] corners"
}
# CONSTRAINTS
# Read once the wires are, with the tree taken as built, so that the port
# budgets count from the registers' mean arrival on the routed tree.
set ::clock_tree_built 1
set sdc [need_file $::env(SDC)]
if {[catch {read_sdc $sdc} message]} { fail "reading $sdc: $message" }
set_propagated_clock [all_clocks]

# SLACK
set verdict PASS
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} check {setup hold} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      fail "no $check slack at $corner"
    }
    set status [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} { set verdict FAIL }
    puts [format "%-6s %-3s %-6s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check $wns $tns $status]
    report_checks -scenes $corner -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 > $out/${mode}_${check}_$corner.rpt

    # Register to register alone, across the hierarchy, beside the figure that
    # includes the port budgets. Both are judged.
    set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no register to register $check path at $corner" }
    set internal [sta::time_sta_ui [[lindex $paths 0] slack]]
    set status [expr {$internal < 0 ? "FAIL" : "PASS"}]
    if {$internal < 0} { set verdict FAIL }
    puts [format "%-6s %-3s %-6s register to register WNS %9.1f ps  %s" $mode $corner $check $internal $status]
    report_checks -scenes $corner -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout input_pin} -digits 1 \
      > $out/${mode}_${check}_${corner}_internal.rpt
  }
}

if {$annotated == 0} {
  puts "FLAT TIMING NO-SPEF ($verdict without wires)"
  exit 3
}
puts "FLAT TIMING $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
