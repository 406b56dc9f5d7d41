include = ["signoff/vce_top.limits.toml", "signoff/vce_top.power.toml", "signoff/vce_top.common.toml"]
design = "designs/vce_top_eco.json"
patience = 4

# The changed top: release 1.1's routed top with the counter clear patched in
# (make eco-src, then make LEVEL=vce_top_eco eco_finish).
[files]
synth = "build/vce_top_eco/1_synth.v"
odb = "build/vce_top_eco/8_final.odb"
gds = "build/vce_top_eco/final.gds"

[frozen]
start = "build/vce_top/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the counter clear is an ECO on release 1.1's routed top, so the chip's floorplan, the pins and the clock tree stay as released"
