name,figure,value
vce32_lane,bench_updates_per_lane_cycle,1
vce32_lane,bench_virus_end_ns,63333.8
vce32_lane,bench_virus_start_ns,60831.5
vce32_lane,cell_area_um2,5257.33
vce32_lane,core_area_um2,13105.7
vce32_lane,die_area_um2,13604.9
vce32_lane,excepted_endpoints,0
vce32_lane,exceptions,3
vce32_lane,hold_slack_ns,0.015256
vce32_lane,period_ns,1
vce32_lane,power_mw,84.8535
vce32_lane,setup_slack_ns,0.023514
vce32_lane,synth_cells,32377
vce32_lane,timed_endpoints,20973
vce32_lane,wire_length_um,224307
vce32_top,bench_updates_per_lane_cycle,1
vce32_top,bench_virus_end_ns,63333.8
vce32_top,bench_virus_start_ns,60831.5
vce32_top,cell_area_um2,4728.99
vce32_top,core_area_um2,109514
vce32_top,die_area_um2,111090
vce32_top,excepted_endpoints,3348
vce32_top,exceptions,15
vce32_top,hold_slack_ns,0.015612
vce32_top,max_delays_ns,1
vce32_top,period_ns,1
vce32_top,power_mw,373.651
vce32_top,setup_slack_ns,0.027169
vce32_top,synth_cells,24124
vce32_top,timed_endpoints,20440
vce32_top,wire_length_um,447785
vce_lane,bench_updates_per_lane_cycle,1
vce_lane,bench_virus_end_ns,51141.8
vce_lane,bench_virus_start_ns,48639.5
vce_lane,cell_area_um2,3879.2
vce_lane,core_area_um2,9658.96
vce_lane,die_area_um2,10088.2
vce_lane,excepted_endpoints,0
vce_lane,exceptions,3
vce_lane,hold_slack_ns,0.012354
vce_lane,period_ns,1
vce_lane,power_mw,63.1193
vce_lane,setup_slack_ns,0.014655
vce_lane,synth_cells,23082
vce_lane,timed_endpoints,16221
vce_lane,wire_length_um,156814
vce_top,bench_updates_per_lane_cycle,1
vce_top,bench_virus_end_ns,51141.8
vce_top,bench_virus_start_ns,48639.5
vce_top,cell_area_um2,4084.94
vce_top,core_area_um2,88559.3
vce_top,die_area_um2,89961
vce_top,excepted_endpoints,3427
vce_top,exceptions,17
vce_top,hold_slack_ns,0.010891
vce_top,max_delays_ns,10.7
vce_top,period_ns,1
vce_top,power_mw,286.134
vce_top,setup_slack_ns,0.008384
vce_top,synth_cells,21501
vce_top,timed_endpoints,19061
vce_top,wire_length_um,365681
vce_top_eco,bench_updates_per_lane_cycle,1
vce_top_eco,bench_virus_end_ns,51141.8
vce_top_eco,bench_virus_start_ns,48639.5
vce_top_eco,cell_area_um2,4093.1
vce_top_eco,core_area_um2,88559.3
vce_top_eco,die_area_um2,89961
vce_top_eco,excepted_endpoints,3427
vce_top_eco,exceptions,17
vce_top_eco,hold_slack_ns,0.010894
vce_top_eco,max_delays_ns,10.7
vce_top_eco,period_ns,1
vce_top_eco,power_mw,286.134
vce_top_eco,setup_slack_ns,0.013592
vce_top_eco,synth_cells,21222
vce_top_eco,timed_endpoints,19061
vce_top_eco,wire_length_um,367472
