include = ["signoff/vce_lane.limits.toml", "signoff/vce_lane.common.toml"]
design = "designs/vce_lane.json"
patience = 4

[files]
synth = "build/vce_lane/1_synth.v"
odb = "build/vce_lane/8_final.odb"
gds = "build/vce_lane/final.gds"
