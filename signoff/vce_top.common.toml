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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[timing]
depth_derates = "the lanes are timed by their hand-off views, whose arcs were measured in the lane's own session with its 5% derates, so the top's SDC derates the lane cells by 1.0 to count them once"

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

# scan_en reaches the clock gates' SE pins in shift, on the function mode's
# budget for the test controls, from either clock.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle_reg", "u_cdc.ack_toggle_reg"]
reason = "toggle handshake of the command crossing: each toggle enters a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.source_op[*]_reg", "u_cdc.source_arg[*]_reg", "u_cdc.source_data[*]_reg"]
reason = "command fields held from the request toggle to its acknowledge, captured on dsp_clk through a clock gate that the synchronized request toggle enables"

[[crossing]]
scheme = "qualified"
from = ["resp_data[*]_reg"]
reason = "response held on dsp_clk from the command's end to the next request, read on fab_clk only after the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through a synchronizer on each clock; test_mode bypasses them in the test modes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves every beat alone: HBURST and HPROT are not decoded, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"
