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
# The gates that the patch removes because they feed nothing once their
# endpoints read the new logic (build/vce_top_eco/reports/patch.rpt)
except = ["_30974_", "_30978_", "_30980_", "_30982_", "_30983_", "_31123_", "_31124_", "_31126_", "_31127_", "_31128_", "_31131_", "_31134_", "_31135_", "_31136_", "_31137_", "_31138_", "_36460_", "_36464_", "_36641_", "_36642_", "_36643_"]
reason = "the counter clear is an ECO on release 1.1's routed top, so the chip's floorplan, the pins and the clock tree stay as released; the excepted cells are the 21 gates that the patch removes"

# ECO TARGETS
# From the patch (runs/eco-clear-3.rst): 98 cells added and 21 removed, no
# start cell moved, 222 nets routed again by the patch stage. The timing
# rounds may add a few buffers, move a few resized cells and route their
# nets again.
[[goal]]
figure = "cells_added"
max = 108

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 300
