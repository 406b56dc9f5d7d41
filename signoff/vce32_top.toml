include = ["signoff/vce32_top.limits.toml", "signoff/vce32_top.power.toml", "signoff/vce_top.common.toml"]
design = "designs/vce32_top.json"
patience = 4

[files]
synth = "build/vce32_top/1_synth.v"
odb = "build/vce32_top/8_final.odb"
gds = "build/vce32_top/final.gds"

# The lane at 32 coefficients, by its hand-off views and its own sign-off run
[[macro]]
name = "vce_lane"
lef = "build/vce32_lane/views/vce_lane.lef"
gds = "build/vce32_lane/final.gds"
lib = { slow = "build/vce32_lane/views/handoff/vce_lane_ss.lib", typical = "build/vce32_lane/views/handoff/vce_lane_tt.lib", fast = "build/vce32_lane/views/handoff/vce_lane_ff_early.lib" }
report = "build/signoff/vce32_lane/report.json"

# The virus load is the workload's sample run, between the marks that the bench prints.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
