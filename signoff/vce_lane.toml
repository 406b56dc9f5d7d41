include = "signoff/vce_lane.limits.toml"
design = "designs/vce_lane.json"
patience = 4

[files]
synth = "build/vce_lane/1_synth.v"
odb = "build/vce_lane/5_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/vce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
