include = "signoff/vce_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vce_top/1_synth.v"
odb = "build/vce_top/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/vce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "vce_lane"
lef = "build/vce_lane/views/vce_lane.lef"
lib = { slow = "build/vce_lane/views/vce_lane_ss.lib", typical = "build/vce_lane/views/vce_lane_tt.lib", fast = "build/vce_lane/views/vce_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
