# A level built on a block's views is characterised on that block's
# hand-off views, its late view for late arrivals and its early view for
# early ones, in place of the views that it was built on.
set block_views [expr {[info exists ::env(BLOCK_HANDOFF_VIEWS)] ? $::env(BLOCK_HANDOFF_VIEWS) : ""}]
if {$block_views ne ""} {
  set key [string toupper $::env(CORNERS)]
  foreach list [list MACRO_LIBS_$key MACRO_LIBS_EARLY_$key] {
    if {[info exists ::env($list)]} {
      set ::env($list) [lsearch -all -inline -not -glob $::env($list) */$::env(BLOCK_NAME)_*.lib]
    }
  }
}
source $::env(FLOW_DIR)/common/open.tcl
if {$block_views ne ""} {
  set suffix [expr {$::env(VIEW_MODE) eq "func" ? "" : "_$::env(VIEW_MODE)"}]
  set late $block_views/$::env(BLOCK_NAME)${suffix}_$::env(CORNERS).lib
  read_liberty -corner $::env(CORNERS) -max $late
  read_liberty -corner $::env(CORNERS) -min [file rootname $late]_early.lib
}

set checkpoint $::env(VIEWS_CHECKPOINT)
read_checkpoint $checkpoint
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set ::no_driving_cell 1
set_layer_parasitics
stage_parasitics $checkpoint

# The SDC is read as before the tree, so that its port budgets have no
# reference pin: OpenSTA can fail once such a delay is replaced, and the
# constraints below replace every input's delay. The clocks are then
# propagated where the tree is built.
set ::clock_tree_built 0
# The top's SDC sets its driving cells whatever no_driving_cell says, so
# they are dropped while it is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
load_constraints $::env(VIEW_SDC) 0
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
if {[is_routed]} { set_propagated_clock [all_clocks] }

# The block's hand-off views carry the block's own derates.
if {$block_views ne ""} {
  set block_cells [get_lib_cells */$::env(BLOCK_NAME)]
  set_timing_derate -cell_delay -early 1.0 $block_cells
  set_timing_derate -cell_delay -late 1.0 $block_cells
}
set_load $::env(VIEW_OUTPUT_LOAD) [all_outputs]
stage_parasitics $checkpoint

# FIRST TIMING UPDATE
# The session is timed once at the SDC's load before any model is written.
# Without this update, the arrivals measured after the models at kld_ready
# (SS) were 373.4 ps with a 53.8 ps edge, where report_checks gives 390.4
# and 92.7 ps at 5 fF, and the models' clock-to-output tables came out
# 16 ps lower.
sta::find_timing -full_update

# CHARACTERISATION POINTS
# write_timing_model takes the clock pin's ramp and the data inputs' edges
# from the session, and writes one value for each. One model is written for
# every pair of clock and data edge, and merge_views.py turns them into
# tables over both, so that the parent reads each arc at its own edges.
set clock_ports {}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set clock_of [get_full_name $source] $clock
  }
}
set data_ports [all_inputs -no_clocks]
set points $::env(VIEWS_DIR)/points
file mkdir $points
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]

# INPUT CONSTRAINTS
# write_timing_model takes the capture clock of a setup or hold constraint
# from the same side of the OCV derate as the data, so its hold constraints
# came out about 19 ps short of the session's own hold check (ctl_adapt at
# SS). Every setup and hold value is therefore measured here from the
# worst path of each input and edge, with the input delay at 0 from the
# clock edge at its port and no clock uncertainty, and merge_views.py writes
# these values over the model's.
proc measure_constraints {file clock_of data_ports} {
  set stream [open $file w]
  foreach port $data_ports {
    set name [get_full_name $port]
    dict for {clock_port clock} $clock_of {
      set period [get_property $clock period]
      unset_input_delay $port
      set_input_delay -clock $clock 0 $port
      foreach edge {rise fall} {
        foreach side {max min} check {setup hold} {
          # A port bounded by set_max_delay alone (the resets) has no
          # constraint against the clock, and its arcs are left out. Its
          # paths end at no clock, so they are looked for without one.
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {![llength $ends]} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
              puts $stream [format "%s\t%s\t%s\t%s\tbounded" $name $clock_port $check $edge]
            }
            continue
          }
          set end [lindex $ends 0]
          if {[$end is_path_delay]} {
            puts $stream [format "%s\t%s\t%s\t%s\tbounded" $name $clock_port $check $edge]
            continue
          }
          if {![$end is_check]} continue
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set required [sta::time_sta_ui [$end data_required_time]]
          set value [expr {$check eq "setup" ? $arrival - ($required - $period) : $required - $arrival}]
          puts $stream [format "%s\t%s\t%s\t%s\t%.5f" $name $clock_port $check $edge $value]
        }
      }
    }
  }
  close $stream
}
# CLOCK TO OUTPUT
# write_timing_model writes one clock-to-output table, which read below the
# session's own earliest arrival (u_lane0/upd_valid at SS: 332.4 ps on the
# model against 342.8 ps early and 395.4 ps late). Its transition tables
# leave out the block's own wire behind the pin (upd_error[3] at SS: an
# INVx1 drives 6 fF of wire inside the lane and reaches the pin with
# 179.6 ps at 5 fF, where the model gives 76.5 ps). The latest and the
# earliest arrival and the edge at every output are therefore measured at
# each clock edge and at each load of VIEW_OUTPUT_LOADS, and merge_views.py
# writes them as the tables over load. The model's slope over load was the
# bare driver's, and a table shifted at one load missed flat timing by up to
# 14.7 ps at the top's loads.
proc measure_outputs {file clock_of load} {
  set stream [open $file a]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {clock_port clock} $clock_of {
      foreach edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
          if {![llength $ends]} continue
          set arrival [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
          set slew [get_property $port slew_${side}_$edge]
          puts $stream [format "%s\t%s\t%s\t%s\t%s\t%.5f\t%.5f" $name $clock_port $side $edge \
            $load $arrival $slew]
        }
      }
    }
  }
  close $stream
}

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
set_clock_uncertainty -setup 0 [all_registers -clock_pins]
set_clock_uncertainty -hold 0 [all_registers -clock_pins]

foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $::env(VIEW_DATA_SLEWS) {
    set_input_transition $data_slew $data_ports
    set point $points/$::env(TOP)${suffix}_${corner}_c${clock_slew}_d${data_slew}
    write_timing_model -library_name $::env(TOP)$suffix -cell_name $::env(TOP) $point.lib
  }
}
# The constraints and output arrivals are measured after every model is written, because the
# input delays that they set would enter the models.
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $::env(VIEW_DATA_SLEWS) {
    set_input_transition $data_slew $data_ports
    measure_constraints $points/$::env(TOP)${suffix}_${corner}_c${clock_slew}_d${data_slew}.tsv $clock_of $data_ports
  }
  file delete $points/$::env(TOP)${suffix}_${corner}_c${clock_slew}.outputs.tsv
}

# A new load is timed wrongly until the parasitics are read again, so they
# are read after each set_load.
foreach load $::env(VIEW_OUTPUT_LOADS) {
  set_load $load [all_outputs]
  stage_parasitics $checkpoint
  sta::find_timing -full_update
  foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew [get_ports $clock_ports]
    measure_outputs $points/$::env(TOP)${suffix}_${corner}_c${clock_slew}.outputs.tsv $clock_of $load
  }
}
puts "views: [llength $::env(VIEW_CLOCK_SLEWS)] clock and [llength $::env(VIEW_DATA_SLEWS)] data edges on\
  [join $clock_ports {, }] and [llength $data_ports] inputs, mode $mode, corner $corner"

