source $::env(FLOW_DIR)/common/open.tcl
read_checkpoint $::env(CHECKPOINT)
file mkdir $build/images
set name [file rootname [file tail $::env(CHECKPOINT)]]

# LAYOUT DUMP
# One line a shape: kind, group, then the box in database units. Only
# registers keep their module's name in a flat netlist, so the groups colour
# the slices' registers.
# A hardened block's own shapes (BLOCK_SHAPES, as MASTER=FILE entries) are
# drawn into each of its instances, so that its cells show in the picture.
set block_shapes {}
foreach entry [expr {[info exists ::env(BLOCK_SHAPES)] ? $::env(BLOCK_SHAPES) : ""}] {
  lassign [split $entry =] master path
  if {![file isfile $path]} { error "image: no shapes file $path for $master" }
  dict set block_shapes $master $path
}
set block [ord::get_db_block]
set fh [open $build/images/$name.shapes w]
set die [$block getDieArea]
puts $fh "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $fh "core - [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] in [dict keys $block_shapes]} {
    set kind block
    set group [$master getName]
    puts $fh "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set group [lindex [split [$inst getName] .] 0]
  puts $fh "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $fh "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $fh
exec python3 $::env(FLOW_DIR)/common/picture.py $build/images/$name.shapes $build/images/$name.png {*}[lmap {master path} $block_shapes { string cat $master = $path }]
