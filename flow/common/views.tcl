source $::env(FLOW_DIR)/common/open.tcl

set checkpoint $::env(VIEWS_CHECKPOINT)
read_checkpoint $checkpoint
set corner $::env(CORNERS)
set ::no_driving_cell 1
set ::clock_tree_built [is_routed]
set_layer_parasitics
stage_parasitics $checkpoint
load_constraints $::env(SDC_FUNC) 0
stage_parasitics $checkpoint

# VIEWS
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set views $build/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

# INPUT EDGE LIMIT
# write_timing_model gives the inputs no max_transition, so the top checked no
# edge at these pins and delivered up to 800 ps on nets shared by the four
# lanes, which the view's scalar setup does not see. Each data input gets the
# lane's VIEW_INPUT_SLEW, which the top's repair then meets.
if {[info exists ::env(VIEW_INPUT_SLEW)] && $::env(VIEW_INPUT_SLEW) ne ""} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set file $views/$::env(TOP)_$corner.lib
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set patched {}
  set limited 0
  set pin ""
  foreach line $lines {
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
    lappend patched $line
    if {[regexp {^(\s*)direction : input;$} $line -> indent] && $pin ni $clock_ports} {
      lappend patched "${indent}max_transition : $::env(VIEW_INPUT_SLEW);"
      incr limited
    }
  }
  if {$limited == 0} { error "no input pin found in $file" }
  set stream [open $file w]
  puts -nonewline $stream [join $patched \n]
  close $stream
  puts "views: max_transition $::env(VIEW_INPUT_SLEW) ps on $limited input pins and buses of $file"
}
