run,level,num_coeffs,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,hold_tns_ff_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,synth_key,note
lane-synth-1,vce_lane,32,synth,,,,,not routed,not routed,32558,4028.3,,18.1,14665b9a38d2f91f,first synthesis of the lane RTL; macros 1834.6 um2 more
lane-place-1,vce_lane,32,place,-688.8,-1329275.7,-11.7,-1306.0,not routed,not routed,33258,4468.2,49.0,15.9,14665b9a38d2f91f,scan_en timed at 1 GHz through a repair_design buffer chain
lane-place-2,vce_lane,32,place,27.6,0.0,-12.0,-1367.2,not routed,not routed,33237,4467.8,49.0,15.9,14665b9a38d2f91f,scan_en setup false in the flow SDC
lane24-place-1,vce_lane,24,place,74.4,0.0,-29.8,-3623.0,not routed,not routed,23976,3290.4,48.2,13.8,95c4c03884f29a47,sizing run at NUM_COEFFS 24 on the RTL of lane-place-2 with a 99.36 um core
lane-place-3,vce_lane,32,place,57.3,0.0,-29.3,-3285.0,not routed,not routed,33073,4386.1,48.4,13.8,f1dd7896b1200f05,channel width fixed (integer division gave 13.18 um); inputs -min -20; RTL as of this run
lane-place-4,vce_lane,32,place,57.3,0.0,-29.3,-3285.0,not routed,not routed,33073,4386.1,48.4,13.8,f1dd7896b1200f05,rerun after the placement script made PINS_TCL optional; same figures as lane-place-3
lane28-place-1,vce_lane,28,place,45.5,0.0,-29.7,-3634.1,not routed,not routed,28415,3857.1,48.8,15.1,7af8250b57c0f091,sizing run at NUM_COEFFS 28 with a 106.92 um core (7 macros: a single macro in the south row)
lane24-place-2,vce_lane,24,place,70.5,0.0,-29.8,-3694.0,not routed,not routed,23552,3244.5,47.8,13.6,63d74c283ee5c235,sizing run at NUM_COEFFS 24 on the RTL of lane-place-3 with a 99.36 um core
lane-place-5,vce_lane,32,place,57.3,0.0,-29.3,-3285.0,not routed,not routed,33073,4386.1,48.4,13.8,f1dd7896b1200f05,rerun after the floorplan script numbers macros by the first number in their name; same figures as lane-place-3
lane-addmap-1,vce_lane,32,global_place,-759.2,-204036.1,-29.0,-3097.4,not routed,not routed,26066,3814.3,44.1,7.1,f51cc4acffc1679c,"stock adder map (FAx1 and HAxp5) instead of none; stopped after global placement at -759 ps (-674 at the scan stage with ideal wires)"
lane-place-6,vce_lane,24,place,82.3,0.0,-29.9,-3591.5,not routed,not routed,23561,3246.2,48.8,13.6,63d74c283ee5c235,NUM_COEFFS 24 as set in the package; core 98.28 um by the sizing rule
lane-final-1,vce_lane,24,final,60.6,0.0,5.0,0.0,0,0,27662,,53.1,,,first route to GDS on lane-place-6; scan outputs with two drivers (see runs/lane-final-1.rst)
top-place-1,vce_top,32,place,-456.0,-12009.9,-10.0,-118.9,not routed,not routed,21441,2950.4,57.8,12.8,,tbl_ready reached the table macro address through the read decision; lane views of the time
top-place-2,vce_top,32,place,-188.3,-3323.9,-8.7,-159.3,not routed,not routed,23826,3466.8,58.3,13.2,,table port reads decided from registered state; tbl_ready still drove the slot pointer and beat counter
top-place-3,vce_top,24,place,65.1,0.0,-13.3,-405.6,not routed,not routed,21391,3125.0,55.7,11.1,12025c4867a83b8f,table port with skid buffer; lane views of lane-place-6 (NUM_COEFFS 24); ideal clocks
top-place-4,vce_top,24,place,31.3,0.0,-13.3,-390.1,not routed,not routed,21352,3121.0,55.7,11.1,730c92646738647a,lane views from the routed lane (final stage); common dft.tcl with the scan-out buffer
lane-final-2,vce_lane,24,final,46.6,0.0,2.4,0.0,0,0,27771,3672.4,53.2,12.1,63d74c283ee5c235,scan-out buffer in the stitch; hold margin 6 ps; views from the final database
lane-final-3,vce_lane,24,final,58.8,0.0,1.2,0.0,0,0,27757,3672.9,53.2,12.1,63d74c283ee5c235,M5 straps at 2.7 um and beside each macro column (drop on the virus window)
lane-final-4,vce_lane,24,final,43.2,0.0,1.2,0.0,0,0,27801,3674.9,53.3,12.1,63d74c283ee5c235,edge straps moved past a regular pair at the keep-out; M5 at 1.35 um over the kernel macros
top-final-1,vce_top,24,final,13.8,0.0,2.4,0.0,0,0,25679,3544.8,56.2,9.8,ecbe0a803db2f3fc,lane views of lane-final-4; lane trunk at 230 ps; reset port delays without reference pin
lane-final-5,vce_lane,24,final,35.4,0.0,5.0,0.0,0,0,28596,,53.9,,63d74c283ee5c235,"trial: macro taps three levels down (CTS_MACRO_DEPTH 3); not adopted, VSS drop 0.555% (runs/lane-final-5.rst)"
lane-final-6,vce_lane,24,final,46.1,0.0,15.0,0.0,0,0,31123,3921.7,55.8,10.8,63d74c283ee5c235,"trial: slew repair and macro clock delay on a placement with mirroring; signoff PASS, own clock slew 6 pins over 60 ps at SS"
top-final-2,vce_top,24,eco,-1.8,-3.3,-2.5,-2.5,0,139,26188,3623.7,56.3,9.5,62c6e2384b44b930,"validation of the output stage, tree-cell moves, slew repair and grid; ECO met DRT-1231, full reroute left 139 violations (runs/top-final-2.rst)"
lane-final-7,vce_lane,24,final,41.5,0.0,9.3,0.0,0,0,31075,3918.6,55.8,10.8,63d74c283ee5c235,make-signoff-2's lane: SIGNOFF PASS; own clock report 6 pins over 60 ps at SS (runs/lane-final-7.rst)
top-final-3,vce_top,24,final,15.0,0.0,2.8,0.0,0,0,29001,3829.0,56.5,8.6,bd3d4301098601e6,"make-signoff-2's top: SIGNOFF FAIL on M7 width, port skew and channel slew; IR 1.78%/1.66% (runs/make-signoff-2.rst)"
top-final-4,vce_top,24,final,33.2,0.0,1.3,0.0,0,0,30118,3907.5,56.6,8.7,bd3d4301098601e6,"working-tree top with strip taps and no splits on delay chains: flat skew 180.2 ps at SS, 324 ps clock slew at a repair buffer (runs/make-signoff-2.rst)"
lane-final-8,vce_lane,24,final,25.6,0.0,14.7,0.0,0,0,32388,4014.5,56.8,10.4,63d74c283ee5c235,"per-pin macro taps and 20 ps hold repair after global routing: hold +14.7 ps at FF, macro taps under 60 ps; own clock slew 3 pins over 60 ps at SS (61.7 ps at an ICGx2 net); signoff FAIL only on record (cell area +2.4%)"
lane-final-9,vce_lane,24,final,25.6,0.0,14.7,0.0,0,0,32427,4017.5,56.8,10.3,63d74c283ee5c235,"clock gates sized by the slew repair, target 45 ps: own clock report PASS at every corner and mode (skew 43.3 ps, slew 52.6 ps at SS); signoff PASS (runs/lane-final-9.rst)"
lane-final-10,vce_lane,24,final,14.6,0.0,11.2,0.0,0,0,28696,3868.1,55.3,11.7,63d74c283ee5c235,"delay cells for hold repair: 55.3% utilization, hold +11.6 ps at FF, setup +14.6 ps; signoff PASS and every own check (runs/lane-final-10.rst)"
top-final-5,vce_top,24,final,17.7,0.0,0.4,0.0,0,0,29438,3978.8,56.7,8.6,1b44408d68041b87,"trunks for lanes and output stages, tree balanced to the lanes, M7 at 0.608 um: signoff fails only on stale pending rows, lane record and top record; flat skew 115.6 ps at SS (100 ps slew at a leaf routed on M4) (runs/top-final-5.rst)"
top-final-6,vce_top,24,final,31.7,0.0,3.0,0.0,0,0,27891,3975.9,56.7,9.4,81ac8c94bb1e02dc,"delay cells for hold, clock on M5 to M7: flat skew 128.8 ps at SS from the word slots of u_table_port2, whose clock tree crosses its table macro; flat setup -17.0 ps at SS (runs/top-final-6.rst)"
top-final-7,vce_top,24,final,27.7,0.0,3.1,0.0,0,0,27806,3995.0,56.7,9.1,81ac8c94bb1e02dc,word slots on their macro's pin side: flat skew 58.3/45.9/40.0 ps at SS/TT/FF; fab_clk root slew 83.7 ps; flat setup -82.3 ps at SS through delay cells at the lane's kld_data inputs (runs/top-final-7.rst)
make-signoff-3-top,vce_top,24,final,31.7,0.0,3.0,0.0,0,0,27891,3975.9,56.7,9.4,81ac8c94bb1e02dc,"make-signoff-3 on 452e4d1 (clean checkout), identical to top-final-6: signoff FAIL only on clock slew at TT, 2 word slot pins of u_table_port2 (runs/make-signoff-3.rst)"
top-final-8,vce_top,24,final,22.3,0.0,5.0,0.0,0,0,27904,4002.7,56.7,9.2,81ac8c94bb1e02dc,"buffer beside each far clock port: own clock report PASS at every corner and mode (skew 56.7 ps, slew 56.3 ps at SS); flat setup -100.4 ps at SS through delay cells at the lanes' kld_data inputs (runs/top-final-8.rst)"
top-final-9,vce_top,24,final,4.6,0.0,0.5,0.0,0,0,28853,4083.7,56.8,9.1,141adc1f26616d24,"lane views with a 60 ps max_transition on data inputs: lane pins at most 37.5 ps (815 ps before); flat setup -11.2 ps at SS (lane 3 to the table builder; +4.6 ps in the top); clock slew 75.2 ps at SS on a chain routed 54 um up and back over table macro 2 (runs/top-final-9.rst)"
top-final-9-eco,vce_top,24,eco,19.2,0.0,-25.8,-1662.9,0,0,28855,4084.3,56.8,9.1,141adc1f26616d24,"trial: a repeater on each routed clock wire over 55 ps at SS; it delayed half the register tree, hold -25.8 ps at FF; dropped (runs/top-final-9.rst)"
make-signoff-4-top,vce_top,24,final,4.6,0.0,0.5,0.0,0,0,28853,4083.7,56.8,9.1,141adc1f26616d24,"make-signoff-4 on 3b0b8cf (clean checkout), same figures as top-final-9: SIGNOFF PASS at both levels; own clock report (75.2 ps slew) and flat timing (-11.2 ps) fail (runs/make-signoff-4.rst)"
top-final-10,vce_top,24,final,34.5,0.0,11.2,0.0,0,0,28855,4084.0,56.8,9.1,141adc1f26616d24,"ECO floors (setup 20 ps, hold 5 ps) and the ECO fix for DRT-1231: flat timing PASS at every mode and corner (+11.2 ps setup at SS, +11.2 ps hold at FF); signoff passes all but record (setup differs from make-signoff-4's); clock slew 75.2 ps at SS unchanged (runs/top-final-10.rst)"
top-trial-chains-1,vce_top,24,final,21.0,0.0,6.5,0.0,0,0,29042,4116.0,56.9,8.9,141adc1f26616d24,"trial: clock chains crossing a table macro routed above the lane signals' band, and chains on nets over 38 ps: clock slew 51.4 ps at SS, but balancing target 569.3 ps and flat skew 124.2 ps at SS (runs/top-final-10.rst)"
eco-1231,vce_top,24,eco,10.2,,4.2,,0,0,,,,,,"make-signoff-1's routed top through the ECO stage with the gcell-edge fix: 51 cells changed, detailed route 136, 10, 2, 0 violations (runs/eco-1231.rst)"
top-trial-macro-adjust,vce_top,24,route,,,,,not finished,not routed,,,,,141adc1f26616d24,"trial: global-route adjustment 0.5 on M5 and M6 over the table macros; GRT-0113 underflow, overflow still at 42 extra iterations; stopped (runs/top-final-9.rst)"
top-trial-chains-2,vce_top,24,final,21.6,0.0,6.3,0.0,0,0,28935,4094.9,56.8,9.0,141adc1f26616d24,"chains above the lane signals' band where they cross a table macro: own clock report PASS (skew 70.9 ps, slew 49.3 ps at SS); flat setup -13.4 ps at SS with the ECO floor at 20 ps; signoff passes all but record (runs/top-final-11.rst)"
top-final-11,vce_top,24,final,48.8,0.0,6.3,0.0,0,0,28935,4095.1,56.8,9.1,141adc1f26616d24,"chains above the band and ECO setup floor 45 ps: own clock report PASS at every corner and mode (skew 71.0 ps, slew 49.3 ps, insertion up to 580.2 ps at SS); flat timing PASS (+17.2 ps setup SS, +6.2 ps hold FF); signoff not run (runs/top-final-11.rst)"
make-signoff-5-top,vce_top,24,final,48.8,0.0,6.3,0.0,0,0,28935,4095.1,56.8,9.1,141adc1f26616d24,"make-signoff-5 on 4388aab (clean checkout), database identical to top-final-11: SIGNOFF PASS at both levels and every own check passes, MAKE SIGNOFF PASS (runs/make-signoff-5.rst)"
make-signoff-5-lane,vce_lane,24,final,14.6,0.0,11.2,0.0,0,0,28696,3868.1,55.3,11.7,63d74c283ee5c235,"make-signoff-5 on 4388aab (clean checkout), database identical to lane-final-10: SIGNOFF PASS and every own check (runs/make-signoff-5.rst)"
make-signoff-6-top,vce_top,24,final,48.8,0.0,6.3,0.0,0,0,28935,4095.1,56.8,9.1,141adc1f26616d24,"make-signoff-6 on 1c39017 (clean checkout), adds the top floorplan step; databases identical to make-signoff-5: MAKE SIGNOFF PASS (runs/make-signoff-6.rst)"
release-1.0-lane,vce_lane,24,final,14.6,0.0,11.2,0.0,0,0,28696,3868.1,55.3,11.7,63d74c283ee5c235,"signoff --release on make-signoff-6's database (1c39017): SIGNOFF PASS (runs/release-1.0.rst)"
release-1.0-top,vce_top,24,final,48.8,0.0,6.3,0.0,0,0,28935,4095.1,56.8,9.1,141adc1f26616d24,"signoff --release on make-signoff-6's database (1c39017): SIGNOFF PASS after a repeat, the first run read SDC files edited during it (runs/release-1.0.rst)"
top-views-1,vce_top,24,cts,11.2,0.0,5.9,0.0,not routed,not routed,25896,3662.7,56.3,10.6,9597ad165cea6fe6,"trial: top on the lane's hand-off views (late and early), 5 fF limit at the lane outputs, SETUP_FLOOR 20, LANE_SINK_OFFSET 35; clock tree target 620.3 ps at SS against 552.6 in release 1.0, stopped at routing (runs/views-1.rst)"
top-views-2,vce_top,24,place,-20.1,-234.2,-13.9,-482.6,not routed,not routed,23173,3254.5,55.9,11.6,3ab1068decbb530e,"trial: top placed on the lane's late hand-off views with the clock tables ended flat at 5,000 ps (merged by hand); placement times as release 1.0 (runs/views-1.rst)"
top-views-3,vce_top,24,eco,22.3,0.0,6.1,0.0,0,0,29218,4118.2,56.9,9.6,8677fceafafd883a,"trial: top on the lane's hand-off views with flat-ended clock tables, SETUP_FLOOR 20; clock tree target 553.2 ps; stopped before GDS, the views' output arcs were then found wrong (runs/views-2.rst)"
top-views-4,vce_top,24,cts,11.8,0.0,5.0,0.0,not routed,not routed,25933,3657.7,56.3,10.5,16c25c285e11d4c8,"top on the corrected lane views (output edges, first timing update); clock tree target 628.1 ps, sinks 487.0 to 642.8 ps; stopped after global routing (runs/views-2.rst)"
top-views-5,vce_top,24,final,30.2,0.0,10.4,0.0,0,0,29004,4103.7,56.8,9.6,16c25c285e11d4c8,"commit 55cd50a: clock tree fixes for top-views-4, target 547.5 ps; ECO floor 20 ps (runs/views-2.rst)"
lane-ports-1,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"trial at 4 threads in a scratch build: a buffer at every lane input (buffer_ports -inputs), 140 BUFx2; largest data input 1.7 fF in the views; view check lane part passes at func SS and FF on top-views-5 (runs/views-3.rst)"
make-signoff-8,vce_top,24,final,18.3,0.0,10.0,0.0,0,0,29070,4113.2,56.9,9.5,2e24b56fb00f994b,"clean make signoff of commit c5b1867 (output tables over load); lane passed every step; stopped during the top's views, flow figures only (runs/make-signoff-9.rst)"
make-signoff-9,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"clean make signoff of commit fdcadbf: lane with input buffers; signoff PASS and every lane step; release bars PASS (runs/make-signoff-9.rst)"
make-signoff-9,vce_top,24,final,19.8,0.0,11.0,0.0,0,0,28875,4081.1,56.8,9.4,e5799002087c4e9a,"clean make signoff of commit fdcadbf: top on the lanes' hand-off views, clock tree target 532.3 ps; signoff FAIL electrical, u_lane2/kxp_data[43] 5.049 fF at FF against 5 (runs/make-signoff-9.rst)"
top-cap-1,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,e5799002087c4e9a,"trial at 4 threads from make-signoff-9's tree: route stage load margin 25% (ROUTE_CAP_MARGIN); worst lane output 83.5% of its 5 fF; setup at SS fell to +8.4 ps after the ECO's reroute (runs/top-cap-1.rst)"
make-signoff-10,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"clean make signoff of commit 996c062, release 1.1: lane byte-identical to make-signoff-9's; signoff PASS and every lane step; release bars PASS (runs/make-signoff-10.rst)"
make-signoff-10,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,e5799002087c4e9a,"clean make signoff of commit 996c062, release 1.1: every step passes, view check included; signoff PASS; worst lane output 4.174 fF (runs/make-signoff-10.rst)"
eco-clear-1,vce_top_eco,24,final,13.8,0.0,11.0,0.0,0,0,28995,4091.8,56.8,9.4,2eb746f5aea1b910,"first trial of the counter clear ECO on make-signoff-10's top (commit 25f2e9c): 98 cells added, 21 removed; rounds +5.6, +17.0, +13.8 ps and the last kept; signoff failed port_buffers (decode on ahb port nets) and frozen placement (no except list) (runs/eco-clear-1.rst)"
eco-clear-2,vce_top_eco,24,patch,-105.6,,11.0,,0,0,,,,,2eb746f5aea1b910,"patch reads the ahb port buffers (commit 98dd235); rounds aimed 25 ps over the floor stopped in round 1 with RSZ-0074 on a routed table-builder net, so the stage failed (runs/eco-clear-2.rst)"
eco-clear-3,vce_top_eco,24,final,15.6,0.0,11.0,0.0,0,0,28995,4091.7,56.8,9.4,2eb746f5aea1b910,"counter clear ECO of commit 6013ba7 on make-signoff-10's top: rounds +12.4, +15.6, +12.4 ps, round 2 kept, under the 20 ps floor; frozen and goals pass with the 21 removed gates excepted (runs/eco-clear-3.rst)"
eco-clear-4,vce_top_eco,24,final,25.4,0.0,11.0,0.0,0,0,28995,4091.7,56.8,9.4,2eb746f5aea1b910,"counter clear ECO of commit 2d39ac4 on make-signoff-10's top: the round swaps 24 cells to a faster threshold voltage on the extracted parasitics, -105.6 to +25.4 ps at SS, no cell moved or net rerouted after the patch; signoff --only (no bench, DRC, LVS) passes all but goals, which wants the bench (runs/eco-clear-4.rst)"
make-signoff-11,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"make signoff of commit 2d39ac4 on make-signoff-10's levels (same keys, not rebuilt): lane signoff PASS and every lane step; release 1.2's lane run PASS with lock (runs/make-signoff-11.rst)"
make-signoff-11,vce_top_eco,24,final,25.4,0.0,11.0,0.0,0,0,28995,4091.7,56.8,9.4,2eb746f5aea1b910,"release 1.2: the counter clear ECO built anew on release 1.1's top; every step passes, signoff 29 passed with frozen and goals, flat +17.3/+11.0 ps, view check PASS; release run PASS 31 (runs/release-1.2.rst)"
vce32-lane-1,vce32_lane,32,final,19.2,0.0,13.6,0.0,0,0,39857,5237.1,54.9,12.0,f1dd7896b1200f05,"first derivative lane at 32 coefficients, release grid (M6 supply pairs every 5.4 um): extracted +19.2 ps setup at SS, +13.6 ps hold at FF, 0 overflow, 0 DRC; rerun from pdn with pairs every 2.7 um for the top's drop (runs/vce32-lane-1.rst)"
vce32-lane-2,vce32_lane,32,final,27.4,0.0,15.1,0.0,0,0,39875,5237.3,54.9,12.0,f1dd7896b1200f05,"the derivative lane with M6 supply pairs every 2.7 um: extracted +27.4 ps setup at SS, +15.1 ps hold at FF, 0 overflow, 0 DRC; signoff failed clocks only: 130.6 ps of slew at TT on 7 sinks of one slice-1 leaf routed round a kernel macro; rerun from route with clock nets on M5 and M6 (runs/vce32-lane-2.rst)"
vce32-top-1,vce32_top,32,cts,13.9,0.0,0.2,0.0,not routed,not routed,29303,4140.9,58.9,11.2,abaf48115fb5a5e8,"first derivative top on vce32-lane-2's views, stopped after the clock tree: target 625.1 ps at SS from the tree builder's latency balancing (38 delay buffers); the builder's delays are now taken out (runs/vce32-top-1.rst)"
vce32-lane-3,vce32_lane,32,final,20.4,0.0,15.1,0.0,0,0,39915,5242.5,55.0,12.0,f1dd7896b1200f05,"derivative lane with clock nets on M5 and M6: +20.4 ps setup at SS, +15.1 ps hold at FF; signoff failed clocks again (106.3 ps at TT on the same leaf) and the lane's own clock report 109.3 ps at SS on 22 pins with 86.3 ps of spread; superseded by splitting leaves across a macro at the tree stage (runs/vce32-lane-3.rst)"
vce32-lane-4,vce32_lane,32,final,21.7,0.0,11.8,0.0,0,0,39923,5246.9,55.0,12.0,f1dd7896b1200f05,"scratch build from vce32-lane-2's placement: clock from M4 and leaves split across a macro; own clock report at SS 85.1 ps worst slew, 25 pins over 60 ps, spread 87.4 ps; signoff not run (runs/vce32-lane-3.rst)"
vce32-lane-5,vce32_lane,32,final,15.1,0.0,11.3,0.0,0,0,39860,5240.7,54.9,12.0,f1dd7896b1200f05,"scratch build on the release's lane grid (M6 pairs every 5.4 um) with the split of vce32-lane-4; own clock report at SS 88.3 ps worst slew, 12 pins over 60 ps, spread 83.6 ps; signoff not run (runs/vce32-lane-3.rst)"
vce32-lane-6,vce32_lane,32,final,15.2,0.0,11.6,0.0,0,0,39942,5255.3,55.1,12.0,f1dd7896b1200f05,"scratch build from vce32-lane-2's placement: 32 slice clock gates copied to the far side of their macro before the tree, 4 leaves split after it; own clock report 53.2 ps worst slew at TT (0 pins over), 71.9 ps at SS (4 pins over, all on split leaves' inputs), 80.5 ps spread at SS (runs/vce32-lane-3.rst)"
vce32-top-2,vce32_top,32,final,20.6,0.0,15.1,0.0,0,0,33640,4728.4,59.4,10.1,379b1a0378e386ba,"first full derivative top, on vce32-lane-3's views, to find the top's own faults: target 537.8 ps after the builder's delays were taken out; route +6.4 ps setup at SS and -104.1 ps hold at FF on a few endpoints; the ECO stage mended hold and the threshold-voltage round took setup to +20.6 ps at SS with 14 swaps; hold +15.1 ps at FF, 0 DRC; top floorplan check passes; signoff not run (runs/vce32-top-2.rst)"
vce32-lane-7,vce32_lane,32,final,18.6,0.0,11.0,0.0,0,0,39966,5256.4,55.1,12.0,f1dd7896b1200f05,"scratch build from vce32-lane-6's placement: clock gates copied across their macro, no leaf split; own clock report at SS (flow extraction) 62.6 ps on 2 pins of the load gate's root net, which the route stage's incremental repair route had put on M3; spread 67.8 ps (runs/vce32-lane-4.rst)"
vce32-lane-8,vce32_lane,32,final,23.5,0.0,15.2,0.0,0,0,39975,5257.3,55.1,12.0,f1dd7896b1200f05,"scratch build as vce32-lane-7 at 6 threads, every net routed globally again before detailed routing: load gate's root net back on M4 to M6; own clock report at SS (flow extraction) 60.4 ps on 1 register tree trunk pin, spread 67.3 ps; led to the 40 ps tree target (runs/vce32-lane-4.rst)"
vce32-lane-9,vce32_lane,32,final,23.0,0.0,11.3,0.0,0,0,39939,5256.9,55.1,11.9,f1dd7896b1200f05,"lane of a make signoff-vce32 at commit 31f8bed, stopped after the lane: whole tree sized for 40 ps of clock slew; the repair split leaves, own clock report at SS (flow extraction) 63.5 ps on 2 pins (a split's input) and 102.5 ps of spread; led to sizing only the trunks (runs/vce32-lane-4.rst)"
vce32-lane-10,vce32_lane,32,route,-37.8,-75.9,11.1,0.0,0,0,39934,5254.6,55.0,12.0,f1dd7896b1200f05,"scratch continuation of the make signoff-vce32 at commit 8b62e26 (stopped on GRT-0116 in a repair round), with overflow allowed in the repair rounds: trunk drivers sized for 40 ps made the load gate's root a BUFx24, and its loads read up to 117.5 ps of slew at SS after routing, setup -37.8 ps; stopped after the route stage, trunk sizing taken out (runs/vce32-lane-4.rst)"
vce32-lane-11,vce32_lane,32,route,18.8,0.0,8.6,0.0,0,0,39964,5256.2,55.1,12.0,f1dd7896b1200f05,"scratch build on vce32-lane-7's tree with every clock tree cell held in place in the route stage's repair rounds and no second global route: route stage figures equal to vce32-lane-7's, load gate's loads up to 61.6 ps at SS; not adopted (runs/vce32-lane-4.rst)"
vce32-lane-12,vce32_lane,32,final,23.5,0.0,15.2,0.0,0,0,39975,5257.3,55.1,12.0,f1dd7896b1200f05,"release 2.0's lane: make signoff-vce32 from an empty build at commit 0efb16e, then the ECO stage's slew round (commit f1b6a12) in the same build; signoff PASS 28 and --release PASS 29; own clock report 60.4 ps at SS on 1 pin, 67.3 ps spread (runs/release-2.0.rst)"
vce32-top-3,vce32_top,32,final,27.2,0.0,15.6,0.0,0,0,33640,4729.0,59.4,10.2,d4cfd225d1347d16,"release 2.0's top, built by make signoff-vce32 from an empty build at commit 0efb16e on vce32-lane-12's views; route -23.5 ps at SS on the table ports' output paths, ECO stage +24.5 ps and one threshold-voltage swap to +27.2 ps; finish and views made again for the lane's GDS after its slew round (runs/release-2.0.rst)"
make-signoff-12-lane,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"release 1.3's lane: built from an empty build with the stage keys of commit bc2bf7b; the figures of release 1.1's lane (23,705 placed and 28,844 final cells, setup, hold and power as released); signoff PASS 28 with the shift SDC's new reference (runs/make-signoff-12.rst)"
vce32-lane-13,vce32_lane,32,final,23.5,0.0,15.1,0.0,0,0,39975,5257.3,55.1,12.0,f1dd7896b1200f05,"release 2.0's lane: built from an empty build with the stage keys of commit bc2bf7b, with the ECO stage's clock slew round (commit b17f8bf), one trunk buffer to SLVT (60.4 to 57.5 ps at SS); signoff PASS 28; own clock report PASS, 57.5 ps slew and 66.0 ps spread at SS (runs/make-signoff-vce32-2.rst)"
make-signoff-13-top,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,7552541954794e89,"release 1.1's top built again from placement for the shift SDC of commit bc2bf7b: 8_final.odb byte-identical to make-signoff-12's; signoff --only ir with bumps 50 um apart 1.833% VDD and 1.877% VSS; views, signoff and own checks not run (runs/make-signoff-13.rst)"
make-signoff-13,vce_top_eco,24,final,25.0,0.0,10.9,0.0,0,0,28999,4091.6,56.8,9.4,6473315ca5c98b5d,"release 1.3's changed top: patch 123 added and 42 removed, round 1's 24 threshold-voltage swaps take -122.1 to +25.0 ps at SS; signoff 26 passed, failed rtl (open) and sdc, exceptions, constrained on the shift SDC's scan_en false paths, which pass with the bounded paths in a partial run; drop 1.833% and 1.877% (runs/make-signoff-13.rst)"
make-signoff-14-lane,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"release 1.3's lane from an empty build at commit ab0b346: release 1.1's figures; signoff PASS 28 and --release PASS 29 (runs/make-signoff-14.rst)"
make-signoff-14-top,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,7552541954794e89,"release 1.1's top from an empty build with the bounded scan_en paths: released figures; signoff PASS 29, drop 1.877% on the worse rail with bumps 50 um apart (runs/make-signoff-14.rst)"
make-signoff-14,vce_top_eco,24,final,,,10.9,0.0,0,0,28999,4092.2,56.8,9.4,1a10d6ac90f207e7,"changed top with the slave's state reset to ST_READY again: patch 204 added and 123 removed; round 3 left 111 nets without wires, so the flow's +40.1 ps setup at SS is not real; signoff partial: rtl, equiv, frozen pass, parasitics and electrical (66 pins at 416.7 ps slew) fail; full signoff not finished (runs/make-signoff-14.rst)"
make-signoff-15-top,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,7552541954794e89,"release 1.1's top built again from placement with the 9.7 ns scan_en bound: released figures; signoff PASS 29; flat timing passes in both modes (shift +71.2 ps setup at SS) (runs/make-signoff-15.rst)"
make-signoff-15,vce_top_eco,24,final,13.6,0.0,10.9,0.0,0,0,29007,4093.1,56.8,9.4,1a10d6ac90f207e7,"changed top with slew repair in the timing rounds and every wireless net routed again: rounds -104.8 to -0.2/+3.1/+12.3/+13.6/+11.4 ps at SS, round 4 kept (floor 20 ps missed); 212 cells added, 123 removed (runs/make-signoff-15.rst)"
make-signoff-16-lane,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,"release 1.3's lane from an empty build at commit 8b03682: release 1.1's figures; signoff PASS 28 and --release PASS 29 (runs/make-signoff-16.rst)"
make-signoff-16-top,vce_top,24,final,8.4,0.0,10.9,0.0,0,0,28918,4084.9,56.8,9.4,7552541954794e89,"release 1.1's top from an empty build as the ECO's start: make-signoff-15's figures; signoff not run again (runs/make-signoff-16.rst)"
make-signoff-16,vce_top_eco,24,final,13.6,0.0,10.9,0.0,0,0,29007,4093.1,56.8,9.4,1a10d6ac90f207e7,"release 1.3's changed top, the same rounds as make-signoff-15 (round 4 kept): signoff PASS 30, 286.1 mW, drop 1.833% VDD and 1.877% VSS with bumps 50 um apart; flat timing, clock report, scan shift and view check pass (runs/make-signoff-16.rst)"
lane-sdc-1,vce_lane,24,final,14.7,0.0,12.4,0.0,0,0,28844,3879.2,55.4,11.6,63d74c283ee5c235,release 1.3's lane from an empty build at commit 38154d6 with the macro pins' setup uncertainty in both SDCs: layout equal to make-signoff-16's; signoff PASS 28 (runs/lane-sdc-1.rst)
vce32-lane-sdc-1,vce32_lane,32,final,23.5,0.0,15.1,0.0,0,0,39975,5257.3,55.1,12.0,f1dd7896b1200f05,release 2.0's lane from an empty build at commit 38154d6 with the macro pins' setup uncertainty in both SDCs: layout equal to the build at 14a179f; signoff PASS 28 (runs/lane-sdc-1.rst)
