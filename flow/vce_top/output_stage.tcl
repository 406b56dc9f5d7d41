# TABLE-LOAD OUTPUT STAGE
# The output and skid registers of each lane's table port, with their clock
# gates and the valid and last flags, stand in the strip below the lane,
# each data bit under its own pin. The word slots stay beside the table
# macro, so the run down the channel is a register-to-register path that
# repair can buffer, and no port drives or is driven by a long wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set core_y [[$block getCoreArea] yMin]

# Free intervals of a row, between the cells already placed on it (taps)
proc row_used {row} {
  set box [$row getBBox]
  set used {}
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} continue
    lappend used [list [$cell xMin] [$cell xMax]]
  }
  lsort -integer -index 0 $used
}

# Cells go left to right in the order of their pins, at an even pitch
# centred on the pins' span, past the taps.
proc place_in_row {row cells x_min x_max} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set used [row_used $row]
  set cells [lsort -integer -index 1 $cells]
  set count [llength $cells]
  set widest [tcl::mathfunc::max {*}[lmap entry $cells { [[lindex $entry 0] getMaster] getWidth }]]
  set first [lindex $cells 0 1]
  set last [lindex $cells end 1]
  set pitch [expr {$count > 1 ? max($widest + $site, ($last - $first) / ($count - 1)) : $widest}]
  set start [expr {($first + $last) / 2 - ($count - 1) * $pitch / 2 - $widest / 2}]
  set start [expr {max($x_min, min($start, $x_max - $count * $pitch - 4 * $widest))}]
  set next $x_min
  set index 0
  foreach entry $cells {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set x [expr {max($next, $start + $index * $pitch)}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
    foreach span $used {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { set x [expr {$origin + int(ceil(double($high - $origin) / $site)) * $site}] }
    }
    if {$x + $width > $x_max} { error "output stage: no room for [$inst getName] in row [$row getName]" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    lappend ::held_cells $inst
    set next [expr {$x + $width}]
    incr index
  }
}

proc pin_x {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "output stage: no port $name" }
  set box [[lindex [$term getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Rows of the strip, bottom up. The lowest two are left to the port buffers.
set strip {}
set lane_bottom [[[$block findInst u_lane0] getBBox] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $core_y && [$box yMax] <= $lane_bottom - $halo} { lappend strip [list [$box yMin] $row] }
}
set strip [lmap entry [lsort -integer -index 0 $strip] { lindex $entry 1 }]
if {[llength $strip] < 8} { error "output stage: the strip below the lanes has [llength $strip] rows" }
lassign [lmap index {2 3 5 6 8} { lindex $strip $index }] data_row data_row2 skid_row skid_row2 control_row

# A row holds about 70 of these registers, so each group of 64 takes two, by
# turns in the order of their pins.
proc place_in_rows {rows cells x_min x_max} {
  set shares [lrepeat [llength $rows] {}]
  set index 0
  foreach entry [lsort -integer -index 1 $cells] {
    set row [expr {$index % [llength $rows]}]
    lset shares $row [concat [lindex $shares $row] [list $entry]]
    incr index
  }
  foreach row $rows share $shares { place_in_row $row $share $x_min $x_max }
}

set ::held_cells {}
foreach number {0 1 2 3} {
  set lane [[$block findInst u_lane$number] getBBox]
  set data {}
  set skid {}
  set control {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^lane${number}_tbl_data\\\\?\\\[(\\d+)\\\\?\\\]_reg" $name -> bit]} {
      lappend data [list $inst [pin_x "lane${number}_tbl_data\[$bit\]"]]
    } elseif {[regexp "^u_table_port${number}\\.skid_data\\\\?\\\[(\\d+)\\\\?\\\]_reg" $name -> bit]} {
      lappend skid [list $inst [pin_x "lane${number}_tbl_data\[$bit\]"]]
    } elseif {[regexp "^(lane${number}_tbl_(valid|last)_reg|u_table_port${number}\\.(skid_valid_reg|skid_last_reg|u_out_gate\\.u_icg|u_skid_gate\\.u_icg))$" $name]} {
      lappend control [list $inst [pin_x "lane${number}_tbl_valid"]]
    }
  }
  if {[llength $data] != 64 || [llength $skid] != 64 || [llength $control] != 6} {
    error "output stage of lane $number: [llength $data] data, [llength $skid] skid and [llength $control] control cells, expected 64, 64 and 6"
  }
  place_in_rows [list $data_row $data_row2] $data [$lane xMin] [$lane xMax]
  place_in_rows [list $skid_row $skid_row2] $skid [$lane xMin] [$lane xMax]
  place_in_row $control_row $control [$lane xMin] [$lane xMax]
}
puts "output stage: [llength $::held_cells] cells held in the strip below the lanes"
