# Appended to the lane's functional SDC by make own-checks-selftest: a clock slew limit
# that the tree cannot meet.
set_max_transition -clock_path 20 [get_clocks dsp_clk]
