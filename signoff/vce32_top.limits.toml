kind = "block"
kit = "asap7"
cells = 57000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["lane*_smp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane*_tbl_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["lane*_tbl_valid", "lane*_tbl_data*", "lane*_tbl_last"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

[[goal]]
figure = "bench_updates_per_lane_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 114000.0
