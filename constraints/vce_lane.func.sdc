# CLOCK
create_clock -name dsp_clk -period 1000 [get_ports dsp_clk]
set_clock_uncertainty -setup 30 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

# KERNEL MACROS
# Their Liberty is a typical-only model, so the macros' inputs keep 50 ps of
# hold margin at every corner in place of the clock's 8 ps. An uncertainty on a
# pin replaces the clock's for both checks, so the setup figure is given again.
set macro_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == fakeregfile_64x64"] \
  -filter "name == rclk || name == wclk"]
set_clock_uncertainty -setup 30 $macro_clock_pins
set_clock_uncertainty -hold 50 $macro_clock_pins

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kernel macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
# Held low in this mode. The flow reads this file with flow_sdc set and leaves
# them free, so that the shift paths are timed and get hold repair.
if {!([info exists ::flow_sdc] && $::flow_sdc)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# LOADS AND DRIVERS
# Views are written with no_driving_cell set, because a driving cell on the
# clock port would be counted into every arc of the view.
set_load 5 [all_outputs]
if {!([info exists ::no_driving_cell] && $::no_driving_cell)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the lane's registers. They are
# derived from the top's budgets in doc/physical.rst.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival dsp_clk]

set sample_inputs [get_ports {smp_valid smp_sample[*] smp_phase[*] smp_symbols[*]}]
set north_inputs [get_ports {dsp_rst_n ctl_adapt ctl_step[*] kld_valid kld_phase[*] kld_slice[*]
  kld_data[*] kxp_req kxp_phase[*]}]
set north_outputs [get_ports {kld_ready kxp_valid kxp_slice[*] kxp_data[*] upd_valid upd_error[*]
  upd_saturated upd_hazard}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# Sample port
set_input_delay {*}$outside -max 530 $sample_inputs
set_input_delay {*}$outside -min -20 $sample_inputs

# North ports, to and from the top's registers
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min -20 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min -20 $north_outputs

# scan_en switches only between shift and capture, with the clock at the
# shift period, and is held low in functional operation. In the flow, where it
# is free, its setup at 1 GHz is therefore false; its hold is kept.
if {[info exists ::flow_sdc] && $::flow_sdc} {
  set_false_path -setup -from [get_ports scan_en]
}

# Test ports, on the north budget in this mode
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min -20 $test_inputs
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min -20 $test_outputs
