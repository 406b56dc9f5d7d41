include = ["signoff/vce_top.limits.toml", "signoff/vce_top.power.toml", "signoff/vce_top.common.toml"]
design = "designs/vce_top_eco.json"
patience = 4

# The changed top: release 1.1's routed top with the counter clear patched in
# and the register slave's reset and STATUS fixes (make eco-src, then make
# LEVEL=vce_top_eco eco_finish).
[files]
synth = "build/vce_top_eco/1_synth.v"
odb = "build/vce_top_eco/8_final.odb"
gds = "build/vce_top_eco/final.gds"

# The lane, by its hand-off views
[[macro]]
name = "vce_lane"
lef = "build/vce_lane/views/vce_lane.lef"
gds = "build/vce_lane/final.gds"
# The hand-off views: the late view at the slow and typical corners, the early
# view at the fast corner, where hold binds.
lib = { slow = "build/vce_lane/views/handoff/vce_lane_ss.lib", typical = "build/vce_lane/views/handoff/vce_lane_tt.lib", fast = "build/vce_lane/views/handoff/vce_lane_ff_early.lib" }

[frozen]
start = "build/vce_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the patch removes because they feed nothing once their
# endpoints read the new logic (build/vce_top_eco/reports/patch.rpt), and one
# cell that a timing round widened (make-signoff-15)
except = ["_30925_", "_30928_", "_30929_", "_30930_", "_30931_", "_30973_", "_30974_", "_30975_", "_30978_", "_30980_", "_30981_", "_30982_", "_30983_", "_30984_", "_30989_", "_30990_", "_30991_", "_30992_", "_30993_", "_31011_", "_31020_", "_31024_", "_31026_", "_31033_", "_31039_", "_31046_", "_31051_", "_31053_", "_31066_", "_31075_", "_31086_", "_31096_", "_31105_", "_31109_", "_31111_", "_31118_", "_31120_", "_31121_", "_31122_", "_31123_", "_31124_", "_31126_", "_31127_", "_31128_", "_31130_", "_31131_", "_31132_", "_31133_", "_31134_", "_31135_", "_31136_", "_31137_", "_31138_", "_36460_", "_36461_", "_36462_", "_36463_", "_36464_", "_36465_", "_36466_", "_36467_", "_36468_", "_36469_", "_36470_", "_36471_", "_36472_", "_36476_", "_36478_", "_36480_", "_36482_", "_36484_", "_36485_", "_36491_", "_36495_", "_36498_", "_36501_", "_36504_", "_36507_", "_36510_", "_36513_", "_36515_", "_36518_", "_36521_", "_36639_", "_36640_", "_36641_", "_36642_", "_36643_", "_36653_", "_36655_", "_36657_", "_36659_", "_36663_", "_36665_", "_36671_", "_36675_", "_36677_", "_36686_", "_36691_", "_36693_", "_36699_", "_36706_", "_36710_", "_36712_", "_36716_", "_36718_", "_36724_", "_36728_", "_36730_", "_36734_", "_36736_", "_36740_", "_36742_", "_36746_", "_36748_", "_36754_", "_36989_", "_36996_", "_36997_", "_36998_", "_37002_", "place5458", "place5502", "_30544_"]
reason = "the counter clear and the register slave's fixes are an ECO on release 1.1's routed top, so the chip's floorplan, the pins and the clock tree stay as released; the excepted cells are the 123 cells that the patch removes, and _30544_, which the timing rounds widened from AND2x2 to AND2x4 so that legalization moved it by 0.216 um"

# ECO TARGETS
# From make-signoff-15 (revision 2 with the register slave's fixes): the
# patch and the rounds' slew repair add 212 cells, the patch removes 123,
# the rounds resize 7 and move one of them, and signoff's frozen comparison
# finds 715 nets with new wires.
[[goal]]
figure = "cells_added"
max = 212

[[goal]]
figure = "cells_removed"
max = 123

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "cells_resized"
max = 7

[[goal]]
figure = "nets_rerouted"
max = 715
