include = ["signoff/vce_top.limits.toml", "signoff/vce_top.power.toml", "signoff/vce_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vce_top/1_synth.v"
odb = "build/vce_top/8_final.odb"
gds = "build/vce_top/final.gds"

# The lane, by its hand-off views
[[macro]]
name = "vce_lane"
lef = "build/vce_lane/views/vce_lane.lef"
gds = "build/vce_lane/final.gds"
# The hand-off views: the late view at the slow and typical corners, the early
# view at the fast corner, where hold binds.
lib = { slow = "build/vce_lane/views/handoff/vce_lane_ss.lib", typical = "build/vce_lane/views/handoff/vce_lane_tt.lib", fast = "build/vce_lane/views/handoff/vce_lane_ff_early.lib" }

