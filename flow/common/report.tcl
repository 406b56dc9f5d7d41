# Cells are counted without taps, fill and decap, as the sizing rule counts
# them. Utilization leaves out the fillers alone.
proc cell_metrics {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set all_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match {FILLER*} [$master getName]]} continue
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock] || [string match {TAPCELL*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match {*_SL} [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells cell_area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * $all_area / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
    core_area_um2 [format %.1f $core_area]]
}

proc slack_metrics {} {
  set found {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} name {setup hold} {
      dict set found ${name}_wns_$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      dict set found ${name}_tns_$corner [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $found
}

# TIMING REPORTS
proc report_stage {tag} {
  set dir $::env(BUILD_DIR)/reports
  foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 > $dir/${tag}_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew capacitance fanout input_pin} -digits 1 > $dir/${tag}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${tag}_drv.rpt
  set metrics [dict merge [dict create stage $tag] [slack_metrics] [cell_metrics]]
  set fh [open $dir/$tag.metrics w]
  dict for {key value} $metrics { puts $fh "$key $value" }
  close $fh
  dict for {key value} $metrics { puts [format "%-18s %s" $key $value] }
}

# CLOCK TREE
# Insertion delay is the mean arrival at the registers' clock pins, as the
# port budgets count it, with the earliest and latest beside it. Macros and
# clock gates are left out.
proc report_tree {tag} {
  set dir $::env(BUILD_DIR)/reports
  set fh [open $dir/${tag}_clock.rpt w]
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set line [format "%-10s %-3s sinks %5d  insertion mean %6.1f  min %6.1f  max %6.1f  spread %5.1f" \
        $clock $corner [llength $values] $mean $low $high [expr {$high - $low}]]
      puts $line
      puts $fh $line
      dict set found insertion_${corner} [format %.1f $mean]
      dict set found spread_${corner} [format %.1f [expr {$high - $low}]]
    }
  }
  close $fh
  foreach corner $::env(CORNERS) {
    report_clock_skew -setup -scenes $corner -digits 1 >> $dir/${tag}_clock.rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $dir/${tag}_clock.rpt
    report_clock_latency -scenes $corner -digits 1 >> $dir/${tag}_clock.rpt
  }
  return $found
}
