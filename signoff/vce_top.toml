include = ["signoff/vce_top.limits.toml", "signoff/vce_top.power.toml", "signoff/vce_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vce_top/1_synth.v"
odb = "build/vce_top/8_final.odb"
gds = "build/vce_top/final.gds"

