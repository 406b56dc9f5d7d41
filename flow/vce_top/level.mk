# Four threads at most for this level.
THREADS := 4

# SYNTHESIS
TOP = vce_top
# The lane and the macros come in as cells of their Liberty views.
RTL_FILES = $(VCE_PKG) $(filter-out $(VCE_PKG),$(wildcard $(CURDIR)/rtl/common/*.sv)) \
            $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
SYNTH_BLACKBOXES =

# MACROS AND LANE VIEWS
# The lane comes in by its hand-off views, the late view for late arrivals
# and the early one for early arrivals.
LANE_VIEWS = $(CURDIR)/build/vce_lane/views
LANE_HANDOFF = $(LANE_VIEWS)/handoff
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/vce_lane.lef
# The kernel macro's view serves vce_kernel_ram, which the top reads but does not use.
MACRO_LIBS_SS = $(LIB_DIR)/fakeram_256x128.lib $(LANE_HANDOFF)/vce_lane_ss.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LIBS_FF = $(LIB_DIR)/fakeram_256x128.lib $(LANE_HANDOFF)/vce_lane_ff.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LIBS_TT = $(LIB_DIR)/fakeram_256x128.lib $(LANE_HANDOFF)/vce_lane_tt.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LIBS_EARLY_SS = $(LANE_HANDOFF)/vce_lane_ss_early.lib
MACRO_LIBS_EARLY_FF = $(LANE_HANDOFF)/vce_lane_ff_early.lib
MACRO_LIBS_EARLY_TT = $(LANE_HANDOFF)/vce_lane_tt_early.lib
TYPICAL_ONLY = fakeram_256x128
LEVEL_INPUTS = $(LANE_VIEWS)/vce_lane.lef $(foreach corner,ss ff tt,$(LANE_HANDOFF)/vce_lane_$(corner).lib \
               $(LANE_HANDOFF)/vce_lane_$(corner)_early.lib) $(CURDIR)/scripts/bump_sources.py

# FLOORPLAN AND GRID
MACRO_HALO = 2.16
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# SCAN
# Chains 0 to 15 belong to the lanes and pass through their pins.
SCAN_CHAINS = scan_in[16]:scan_out[16]:dsp_clk scan_in[17]:scan_out[17]:dsp_clk \
              scan_in[18]:scan_out[18]:dsp_clk scan_in[19]:scan_out[19]:fab_clk
SCAN_NOT_LAST = *sync*

# PLACEMENT
# The core is sized by the lanes, so the top logic fills only a small part of it.
PLACE_DENSITY = 0.55
# Every port gets a buffer of its own next to its pin.
BUFFER_PORTS = 1
PLACE_HOLD_TCL = $(FLOW_DIR)/vce_top/output_stage.tcl

# DROP ANALYSIS AT THE FLOORPLAN
# The lane, table macro and top logic power of top-final-1's sign-off, against the top's 1.9% of the supply.
.PHONY: ir-floorplan
ir-floorplan:
	PDN_ODB=$(BUILD_DIR)/3_pdn.odb IR_DIR=$(BUILD_DIR)/ir_floorplan LANE_MW=63 TABLE_MW=5.4 TOP_MW=10 \
	    IR_LIMIT_PCT=1.9 openroad -threads $(THREADS) -exit $(FLOW_DIR)/vce_top/ir_floorplan.tcl
	python3 $(CURDIR)/scripts/ir_map.py $(BUILD_DIR)/ir_floorplan $(BUILD_DIR)/ir_floorplan/drop_map.png

# CLOCK TREE
# The lanes, the table macros and the output stages come off the tree
# builder's net and get trunks and taps of their own. Every sink is then
# brought to the lanes' mean sink arrival (targets in ps at SS, late).
# The lane's own insertion is read from its SS view's clock tree paths at
# the ramp on the lane pins, plus LANE_TREE_OFFSET. Those paths come out
# short of the lane's sinks as flat timing counts them: the lane alone,
# driven by a BUFx4, clocks its sinks 223.2 to 267.3 ps after its pin
# (lane-final-7), where the hand-off view gives 177.7 to 232.5 ps at a
# 40 ps ramp. The offset holds the target of release 1.0, whose flat clock
# report passed: the middle of the view at the pins' ramp (about 203 ps)
# plus 35 ps is within 1 ps of the 237.5 ps that release 1.0 was built to.
CTS_TCL = $(FLOW_DIR)/vce_top/cts.tcl
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 30
MACRO_CLOCK_PINS = clk dsp_clk
LANE_CLOCK_TARGET = 200
LANE_TREE_OFFSET = 35
export LANE_CLOCK_TARGET LANE_TREE_OFFSET

# ROUTING
# Clock nets route on M5 to M7, on which the tree is estimated. On M4 and
# up, a leaf estimated under 40 ps ran along M4 past a table macro and gave
# 100 ps of slew at SS (top-final-5).
MIN_CLOCK_LAYER = M5
# Extracted timing came out 10 to 15 ps worse than the global-route estimate
# (setup -5.2 ps at SS, hold -9.2 ps at FF after repair to 5 ps), so the
# repair after global routing aims at 20 ps of setup and, over HOLD_FLOOR,
# of hold.
ROUTE_SETUP_MARGIN = 20
ROUTE_HOLD_MARGIN = 15
# The word slots' data runs down the channels to the output stage, and those
# wires read up to 45% slower once extracted than on the global-route
# estimate (416 ps at SS against the 320 ps limit, make-signoff-2), so
# repair after global routing aims at 40% below the limit.
ROUTE_SLEW_MARGIN = 40
# The lanes' outputs may carry 5 fF, and the wire from u_lane2/kxp_data[43]
# to its repeater read 3.71 fF on the global-route estimate and 4.43 fF
# once extracted (5.05 fF with the pins at FF, make-signoff-9). Repair after
# global routing therefore keeps every load 25% under its limit.
ROUTE_CAP_MARGIN = 25

# ECO
# The top now times the lanes on their hand-off views, which the view check
# holds to flat timing within 3 ps, so the setup floor covers only the
# extracted timing's spread from the ECO's session (it was 45 ps while the
# lanes' views were taken at an ideal edge and read paths out of the lanes
# up to 35 ps early, top-final-11).
# Hold at FF came out at +0.5 ps after routing (top-final-9), so the ECO
# also repairs hold below 5 ps.
SETUP_FLOOR = 20
HOLD_FLOOR = 5

# VIEWS
# The hand-off views are characterised on the lane's hand-off views.
VIEW_CLOCK_PORTS = dsp_clk fab_clk
VIEW_OUTPUT_LOAD = 4
# The chip's loads on the ports are not known, so the measured tables reach
# 16 fF. Past that the model's slope continues them.
VIEW_OUTPUT_LOADS = 0 2 4 8 16
BLOCK_NAME = vce_lane
BLOCK_HANDOFF_VIEWS = $(LANE_HANDOFF)
BLOCK_HANDOFF_FILES = $(foreach mode,_ _shift_,$(foreach corner,ss ff tt,$(foreach side,. _early.,\
  $(BLOCK_HANDOFF_VIEWS)/vce_lane$(mode)$(corner)$(side)lib)))
export BLOCK_NAME BLOCK_HANDOFF_VIEWS

# Every table macro pin must be reached: a guide of its net on M4 or M5 and a routed wire.
.PHONY: table-pins
table-pins:
	$(OPENROAD) $(FLOW_DIR)/vce_top/route_check.tcl 2>&1 | tee $(BUILD_DIR)/logs/table_pins.log

# FINISH
# The lane's GDS fills its abstract. The table macros and the lanes' kernel
# macros ship no GDS and stay empty cells in the stream.
MACRO_GDS = $(CURDIR)/build/vce_lane/final.gds
GDS_ALLOW_EMPTY = fakeram_256x128 fakeregfile_64x64

# PICTURES
# The lane's cells are drawn into each lane instance from the lane's own
# picture of its final database (make LEVEL=vce_lane image CHECKPOINT=8_final.odb).
BLOCK_SHAPES = vce_lane=$(CURDIR)/build/vce_lane/images/8_final.shapes
export BLOCK_SHAPES
