set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins. Their pitch and offset are given
# to the top in flow/README.rst, so change them only together.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch. The M1 and M2 rails are so narrow that at
# 5.4 um they dropped 9 mV on the virus load (lane-final-2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# A rail that ends at a macro's keep-out is fed from one side only, so each
# macro column gets a strap pair just outside its keep-out on both sides. A
# regular pair that lies against the keep-out gets few vias there (lane-final-3),
# so the extra pair then goes just beyond it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set pair 0.312
set gap 0.3
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(KERNEL_MACRO)} continue
  set box [$inst getBBox]
  lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
proc regular_near {offset} {
  expr {0.3 + 2.7 * round(($offset - 0.3) / 2.7)}
}
foreach column [lsort -unique -real -index 0 $columns] {
  lassign $column x0 x1
  set west [expr {$x0 - $::env(MACRO_HALO) - $gap - $pair - $core_x}]
  set regular [regular_near $west]
  if {abs($west - $regular) < $pair + $gap} { set west [expr {$regular - $gap - $pair}] }
  set east [expr {$x1 + $::env(MACRO_HALO) + $gap - $core_x}]
  set regular [regular_near $east]
  if {abs($east - $regular) < $pair + $gap} { set east [expr {$regular + $pair + $gap}] }
  foreach offset [list $west $east] {
    if {$offset < 0.2 || $core_x + $offset + $pair > $core_x1 - 0.2} continue
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -offset [format %.3f $offset] \
      -pitch 2.7 -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# KERNEL MACROS
# Their supply pins are M4 rails across the whole macro: extra M5 straps over
# each macro land on them.
# The grid's keep-out is half the placement halo. At the full halo the core
# M5 straps ended on the rail of the first placed row beside a macro, which
# then had no via (0.555% on VSS in lane-final-5).
set grid_halo [expr {$::env(MACRO_HALO) / 2}]
define_pdn_grid -name kernel -voltage_domains CORE -macro -cells $::env(KERNEL_MACRO) \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
# Each macro's current enters the grid through these straps alone, so they
# stand at half the core pitch.
add_pdn_stripe -grid kernel -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid kernel -layers {M4 M5}
add_pdn_connect -grid kernel -layers {M5 M6}
