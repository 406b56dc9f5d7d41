set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)

# CORE
# A square core of whole rows, with its edge on the 0.54 um row-pair grid.
set side [expr {round($::env(CORE_SIDE) / 0.54) * 0.54}]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# KERNEL MACROS
# Slices come in NUM_COEFFS / 4 macros, numbered by the first number in their
# name. The first half (rounded up) sits in a row flush with the north core
# edge, the rest flush with the south edge.
set fh [open $::env(VCE_PKG)]
regexp {NUM_COEFFS\s*=\s*(\d+)} [read $fh] -> num_coeffs
close $fh
set num_slices [expr {$num_coeffs / 4}]

set kernels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(KERNEL_MACRO)} continue
  regexp {(\d+)} [$inst getName] -> slice
  lappend kernels [list $slice $inst]
}
set kernels [lsort -integer -index 0 $kernels]
if {[llength $kernels] != $num_slices} {
  error "NUM_COEFFS $num_coeffs asks for $num_slices kernel macros, the netlist has [llength $kernels]"
}
set north_count [expr {($num_slices + 1) / 2}]
set rows [list north [lrange $kernels 0 $north_count-1] south [lrange $kernels $north_count end]]

set macro_master [[lindex $kernels 0 1] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Channel width follows the routed pins that leave through it.
proc routed_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} { incr count }
  }
  return $count
}
set pins_per_macro 0
foreach item $kernels { set pins_per_macro [expr {max($pins_per_macro, [routed_pins [lindex $item 1]])}] }
set pins_per_um $::env(CHANNEL_PINS_PER_UM)
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set pair_channel [snap [expr {2.0 * $pins_per_macro / $pins_per_um + 2 * $halo}] 0.216]
set single_channel [snap [expr {double($pins_per_macro) / $pins_per_um + 2 * $halo}] 0.216]
puts "kernel macros: $num_slices, $pins_per_macro routed pins each, channels $pair_channel um (pair), $single_channel um (single)"

# place_macro puts the pins on the M4 tracks, which can move a macro by up to
# one track pitch: step it back inside the core when that happens.
proc place_flush {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double([$block getDbUnitsPerMicron])}]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } else {
      return
    }
  }
  error "[$inst getName] cannot be placed on track inside the core"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $side}]
set core_y1 [expr {$margin + $side}]
dict for {row members} $rows {
  # Units are face-to-face pairs, and a last single macro whose pins face a
  # channel of its own on its left.
  set units {}
  for {set i 0} {$i + 1 < [llength $members]} {incr i 2} {
    lappend units [list pair [lindex $members $i 1] [lindex $members $i+1 1]]
  }
  if {[llength $members] % 2} { lappend units [list single [lindex $members end 1]] }
  set used 0.0
  foreach unit $units {
    set used [expr {$used + ([lindex $unit 0] eq "pair" ? 2 * $macro_width + $pair_channel : $macro_width + $single_channel)}]
  }
  set gap [expr {($side - $used) / ([llength $units] + 1)}]
  if {$gap < 2 * $halo} { error "the $row row of kernel macros does not fit in a $side um core" }

  # North macros keep their pins low, next to the channel mouth; the south
  # row is flipped so that its pins are high.
  if {$row eq "north"} {
    set y [expr {$core_y1 - $macro_height}]
    set facing_right MY
    set facing_left R0
  } else {
    set y $core_y0
    set facing_right R180
    set facing_left MX
  }
  set x [expr {$core_x0 + $gap}]
  foreach unit $units {
    if {[lindex $unit 0] eq "pair"} {
      place_flush [lindex $unit 1] $x $y $facing_right
      set x [expr {$x + $macro_width + $pair_channel}]
      place_flush [lindex $unit 2] $x $y $facing_left
      set x [expr {$x + $macro_width}]
    } else {
      set x [expr {$x + $single_channel}]
      place_flush [lindex $unit 1] $x $y $facing_left
      set x [expr {$x + $macro_width}]
    }
    set x [expr {$x + $gap}]
  }
}
foreach item $kernels { [lindex $item 1] setPlacementStatus LOCKED }

# FLOORPLAN RECORD
# Read by scripts/check_floorplan.py.
set fh [open $::env(BUILD_DIR)/reports/floorplan.plan w]
puts $fh "num_coeffs $num_coeffs"
puts $fh "core_side_um $side"
puts $fh "pins_per_macro $pins_per_macro"
puts $fh "pair_channel_um $pair_channel"
puts $fh "single_channel_um $single_channel"
puts $fh "macro_halo_um $halo"
close $fh

# PINS
source $::env(PINS_TCL)
place_level_pins

