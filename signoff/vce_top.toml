include = ["signoff/vce_top.limits.toml", "signoff/vce_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vce_top/1_synth.v"
odb = "build/vce_top/8_final.odb"
gds = "build/vce_top/final.gds"

# The virus load is the workload's sample run, between the marks that the bench prints.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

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
model = ["sim/vce_bench_pkg.sv", "sim/fakeregfile_64x64.v"]

[[macro]]
name = "vce_lane"
lef = "build/vce_lane/views/vce_lane.lef"
gds = "build/vce_lane/final.gds"
lib = { slow = "build/vce_lane/views/vce_lane_ss.lib", typical = "build/vce_lane/views/vce_lane_tt.lib", fast = "build/vce_lane/views/vce_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# PORT BUDGETS
# The shift mode keeps the functional budgets, and the scan ports get their own.
[[timing.port]]
name = ["lane*_smp_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane*_tbl_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lane*_tbl_valid", "lane*_tbl_data*", "lane*_tbl_last"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
