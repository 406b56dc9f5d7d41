# HOLD REPAIR
# The platform bars its delay cells (HB*xp67) along with every other *xp*
# cell. Hold repair may use them: with buffers alone it put about 7,900
# BUFx2 cells in a lane, 14% of its cell area (lane-final-9).
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_*]
  if {![llength $delay_cells]} { error "no HB*xp67 delay cells in the libraries" }
  unset_dont_use $delay_cells
  repair_timing -hold {*}$args
  set_dont_use $delay_cells
}
