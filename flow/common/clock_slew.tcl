# CLOCK SLEW REPAIR
# The tree builder sizes for the Liberty slew limit, far above the 60 ps
# that the clock tree must meet at SS. Each tree buffer or clock gate whose
# loads see more than the target at the slow corner is swapped for the next
# size up.
# Where the largest buffer is still too slow, the wire is the cause, so half
# of the loads, those on the far side of the driver, move to a second buffer
# beside them. Parents are checked again in the next round, since both steps
# load them more.
proc repair_clock_slew {target} {
  set ladders {{BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}}
  set suffix _$::env(PRIMARY)
  set block [ord::get_db_block]
  set db [ord::get_db]
  set split_count 0
  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set swapped 0
    set split 0
    set left 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set worst 0.0
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $target} continue
      set size -1
      foreach ladder $ladders {
        set size [lsearch -exact $ladder [string map [list $suffix ""] [[$inst getMaster] getName]]]
        if {$size >= 0} break
      }
      if {$size >= 0 && $size < [llength $ladder] - 1} {
        $inst swapMaster [$db findMaster [lindex $ladder [expr {$size + 1}]]$suffix]
        incr swapped
        continue
      }
      # A trunk to hardened blocks is matched by its placement, and a delay
      # chain by its length, so both are only sized, as are clock gates. A
      # split on the tree builder's delay chain at the top put a clone 70 um
      # off the chain. A clock port's buffer is only sized too, and the top's
      # clock wires then chain its far loads: a split of it put the clone
      # 76 um from the port with the register tree's delay chain behind it,
      # 130 ps late (top-views-4).
      set name [$inst getName]
      if {$size < 0 || [llength $loads] < 2 || [string match clkbuf_lane* $name] || [string match clkbuf_port_* $name] ||
          [string match ICG* [[$inst getMaster] getName]] ||
          [string match delaybuf_* $name] || [string match clkbuf_regs_delay_* $name]} {
        incr left
        continue
      }

      # Split along the longer side of the loads' box.
      set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
      set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
      set far [lrange $order [expr {[llength $order] / 2}] end]
      set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_count]
      set clone_net [odb::dbNet_create $block clknet_split_$split_count]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      set sum_x 0
      set sum_y 0
      foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $clone_net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
      $clone setPlacementStatus PLACED
      incr split_count
      incr split
    }
    puts "clock slew repair, round $round: $swapped buffers upsized, $split nets split, $left nets over $target ps left"
    if {!$swapped && !$split} break
    detailed_placement
  }
  estimate_parasitics -placement
}
