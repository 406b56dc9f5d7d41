include = ["signoff/vce32_lane.limits.toml", "signoff/vce_lane.common.toml"]
design = "designs/vce32_lane.json"
patience = 4

[files]
synth = "build/vce32_lane/1_synth.v"
odb = "build/vce32_lane/8_final.odb"
gds = "build/vce32_lane/final.gds"
