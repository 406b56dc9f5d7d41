set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins. Their pitch and offset are given
# to the top in flow/README.rst, so change them only together.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The slices' term, read-data and update arrays sit in the macro channels and
# at their mouths, where the current density is highest: each channel gets
# extra M5 straps halfway between the regular ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set fh [open $::env(BUILD_DIR)/reports/floorplan.plan]
regexp -line {^single_channel_um (\S+)} [read $fh] -> single_channel
close $fh
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(KERNEL_MACRO)} continue
  set box [$inst getBBox]
  lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [$inst getOrient]]
}
set columns [lsort -unique -real -index 0 $columns]
set channels {}
for {set i 0} {$i < [llength $columns]} {incr i} {
  lassign [lindex $columns $i] x0 x1 orient
  if {$orient in {MY R180} && $i + 1 < [llength $columns]} {
    lappend channels [list $x1 [lindex $columns $i+1 0]]
  } elseif {$orient in {R0 MX} && ($i == 0 || [lindex $columns $i-1 2] ni {MY R180})} {
    lappend channels [list [expr {$x0 - $single_channel}] $x0]
  }
}
foreach channel [lsort -unique $channels] {
  lassign $channel x0 x1
  set first [expr {int(ceil(($x0 + $::env(MACRO_HALO) - $core_x - 3.0) / 5.4))}]
  set last [expr {int(floor(($x1 - $::env(MACRO_HALO) - 0.312 - $core_x - 3.0) / 5.4))}]
  if {$last < $first} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [expr {3.0 + 5.4 * $first}] -number_of_straps [expr {$last - $first + 1}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# KERNEL MACROS
# Their supply pins are M4 rails across the whole macro: extra M5 straps over
# each macro land on them.
define_pdn_grid -name kernel -voltage_domains CORE -macro -cells $::env(KERNEL_MACRO) \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid kernel -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid kernel -layers {M4 M5}
add_pdn_connect -grid kernel -layers {M5 M6}
