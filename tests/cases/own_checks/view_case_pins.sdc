create_clock -name dsp_clk -period 10000 [get_ports dsp_clk]
set_load 5 [all_outputs]
set held_pins [get_pins u_ahb_regs/u_data_lo_gate/u_icg/SE]
set_case_analysis 1 $held_pins
