# CLOCKS
create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 300 [get_clocks {dsp_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {dsp_clk fab_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
# The lanes' hand-off views carry the lane's own derates in their arcs. Flat
# timing reads the lanes as netlists, where no lane cell is found.
set lane_views [get_lib_cells -quiet */vce_lane]
if {[llength $lane_views]} {
    set_timing_derate -cell_delay -early 1.0 $lane_views
    set_timing_derate -cell_delay -late 1.0 $lane_views
}

# TEST CONTROLS
# Shift: every scan flop takes its scan input, and the synchronized resets follow the reset ports.
# scan_en is held at the scan flops' SE pins, not at the port. OpenSTA passes no clock through the
# kit's clock gate while its SE is held at 1, and the port budgets below must count from the mean
# over every register. Before scan insertion no flop has an SE pin, and the port is held instead.
set scan_enables {}
foreach cell [all_registers -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
        lappend scan_enables [get_pins [get_full_name $cell]/SE]
    }
}
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
} else {
    set_case_analysis 1 [get_ports scan_en]
}
# test_mode is held at 1 for the whole test, shift included.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival dsp_clk]
set fab_outside [at_mean_arrival fab_clk]
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$dsp_outside -max 3000 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 3000 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_input_delay {*}$fab_outside -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fab_outside -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[19]}]

# scan_en holds the clock gates open of both clocks. It has a delay on each, on the test controls'
# budget of the function mode, and each is timed to that clock's gates only (see CROSSINGS).
set_input_delay {*}$dsp_outside -max 300 [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fab_outside -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$fab_outside -min 0 -add_delay [get_ports scan_en]

# LANE PORTS
set sample_ports [get_ports lane*_smp_*]
set_input_delay {*}$dsp_outside -max 450 $sample_ports
set_input_delay {*}$dsp_outside -min 0 $sample_ports
set ready_ports [get_ports lane*_tbl_ready]
set_input_delay {*}$dsp_outside -max 500 $ready_ports
set_input_delay {*}$dsp_outside -min 0 $ready_ports
set table_ports [get_ports {lane*_tbl_valid lane*_tbl_data* lane*_tbl_last}]
set_output_delay {*}$dsp_outside -max 500 $table_ports
set_output_delay {*}$dsp_outside -min 0 $table_ports

# AHB PORTS
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_outside -max 800 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fab_outside -max 900 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# CROSSINGS
# The chains never cross between the clocks, and the functional crossings are the handshakes of the
# function mode. They keep the same one-period bound here, and hold is not defined between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks fab_clk]
# Same bound in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks dsp_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks dsp_clk]

# scan_en is set by the tester between shifts and held through them, so it is no crossing. Each of
# its paths gets one shift period less the setup uncertainty, whichever clock launches it. The
# crossing bound above would otherwise add the launching clock's tree latency ahead of the other
# clock's gates (1.8 ns to the fabric side's gates on the first derivative build). The bound takes
# the paths within one clock too, and there it is tighter than their own check by the capture
# latency, since the lanes' gates lie some 2.9 ns down the buffered net at SS. A false path through
# the port matched no path in signoff.
# Before scan insertion scan_en is held at the port and has no such path.
if {[llength $scan_enables]} {
    set_max_delay 9700 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks dsp_clk]
    set_max_delay 9700 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fab_clk]
}

# RESETS
# The reset ports are asynchronous. In test_mode they reach the registers' resets directly, bounded to
# one DSP period as in the function mode, and hold is not defined for them. Their input delay has no
# reference pin: OpenSTA keeps the reference's tree latency in the launch even under
# -ignore_clock_latency, which took some 500 ps of the bound once the tree was built.
set_input_delay -clock dsp_clk 0 [get_ports dsp_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {dsp_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {dsp_rst_n fab_rst_n}]
