source $::env(FLOW_DIR)/common/open.tcl

read_checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "7_route.odb"}]

# TABLE MACRO PINS
# Every pin needs a route guide of its net on M4 or M5, and the net a routed wire.
source $::env(FLOW_DIR)/vce_top/table_pins.tcl
set unrouted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getNet] getWire] eq "NULL"} { lappend unrouted "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unrouted]} { error "table_pins: [llength $unrouted] pins on nets without wires: [lrange $unrouted 0 9]" }
puts "table_pins: every net on a table macro pin is routed"

