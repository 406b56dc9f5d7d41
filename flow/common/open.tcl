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
# The standard cells go first, so that the session works in ps and fF. A
# macro view with an early twin (NAME_early.lib in MACRO_LIBS_EARLY_*) gives
# the late arrivals, and the twin the early ones.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set key [string toupper $corner]
  set early_libs [expr {[info exists ::env(MACRO_LIBS_EARLY_$key)] ? $::env(MACRO_LIBS_EARLY_$key) : {}}]
  set paired 0
  foreach lib [concat $::env(LIB_$key) $::env(MACRO_LIBS_$key)] {
    set twin [lsearch -inline -exact $early_libs [file rootname $lib]_early.lib]
    if {$twin eq ""} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty -corner $corner -max $lib
      read_liberty -corner $corner -min $twin
      incr paired
    }
  }
  if {$paired != [llength $early_libs]} { error "an early view in MACRO_LIBS_EARLY_$key has no late view" }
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

# The platform estimates clock wires at the M2 and M3 average (51 ohm/um),
# but the tree's trunks route on the upper layers.
proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
}

# PARASITICS
# A routed checkpoint is extracted in a session of its own, because
# extract_parasitics drops the router's patches from the database. Each
# corner then reads the SPEF, which is reused while it is newer than the
# checkpoint. Call it again after the SDC, whose set_load is
# timed wrongly until the parasitics are read once more.
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

proc stage_parasitics {checkpoint} {
  if {![is_routed]} {
    estimate_parasitics -placement
    return
  }
  set spef $::env(BUILD_DIR)/[file rootname $checkpoint].spef
  set odb $::env(BUILD_DIR)/$checkpoint
  if {![info exists ::extracted($spef)] && !([file exists $spef] && [file mtime $spef] >= [file mtime $odb])} {
    exec env CHECKPOINT=$checkpoint SPEF=$spef openroad -threads $::env(THREADS) -no_init -no_splash -exit \
      $::env(FLOW_DIR)/common/extract.tcl >@ stdout 2>@ stderr
    set ::extracted($spef) 1
  }
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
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
