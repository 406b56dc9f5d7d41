[[mode]]
name = "func"
sdc = ["constraints/vce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vce_lane.shift.sdc"]

# The top's table macros, for the top's bench that tests the lane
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# PORT BUDGETS
# The lane's own budgets, derived from the top's in doc/physical.rst.
[[timing.port]]
name = ["smp_*"]
input_ns = [-0.02, 0.53]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.02, 4.5]
output_ns = [-0.02, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
input_ns = [-0.02, 0.55]
output_ns = [-0.02, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode selects the reset path of reset synchronizers, and the lane has none: dsp_rst_n arrives synchronized"

# The virus load is the workload's sample run, between the marks that the bench prints.
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
