# The top's clock tree, with the tree builder's latency balancing of dsp_clk
# undone. The builder balances its register tree against the subtrees behind
# the output stages' clock gates, which stand below the lanes and leave its
# tree afterwards for a trunk of their own, so every other branch kept their
# delay: 38 delay buffers put the register tree's latest sink at 623 ps at SS
# in the first derivative top, against the lanes' 452 ps, and the lanes were
# delayed to meet it. The top's own balancing below then pads early subtrees
# to the lanes' arrival.
rename clock_tree_synthesis builder_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  builder_clock_tree_synthesis {*}$args
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_dsp_clk [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    if {[llength [$output getBTerms]]} { error "[$inst getName] drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "builder's delay buffers on dsp_clk removed: $removed"
}
source $::env(FLOW_DIR)/vce_top/cts.tcl
