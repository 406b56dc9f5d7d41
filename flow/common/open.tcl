set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports

# LIBRARIES
# Known faults of the platform's Liberty files, harmless here
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
suppress_message ODB 394
# The standard cells go first, so that the session works in ps and fF.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set key [string toupper $corner]
  foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
    read_liberty -corner $corner $lib
  }
}

proc read_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  read_verilog $::env(BUILD_DIR)/1_synth.v
  link_design $::env(TOP)
}

proc read_checkpoint {name} {
  read_db $::env(BUILD_DIR)/$name
}

proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells $::env(PNR_DONT_USE)]
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# CONSTRAINTS
# The flow reads the functional SDC with flow_sdc set, which leaves scan_en and
# test_mode free so that shift paths are timed and get hold repair. Any
# warning while reading it, such as an object that matches nothing, stops the
# stage.
proc load_constraints {{sdc ""} {free_test 1}} {
  if {$sdc eq ""} { set sdc $::env(SDC_FUNC) }
  set ::flow_sdc $free_test
  set ::no_driving_cell [expr {[info exists ::no_driving_cell] && $::no_driving_cell}]
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { error "reading $sdc failed: $message" }
  set warnings [regexp -all -inline {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $text]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/report.tcl
