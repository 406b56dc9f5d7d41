# The top at 32 coefficients keeps the top's scripts and settings, and is
# built on the derivative's lane.
include $(FLOW_DIR)/vce_top/level.mk

# The top runs alone once the lane is built, so it takes the lane's eight
# threads.
THREADS := 8

# SYNTHESIS
# The derivative's copy of the sources (make vce32-src)
TOP = vce_top
VCE_PKG = $(VCE32_SRC)/rtl/common/vce_pkg.sv
RTL_FILES = $(VCE_PKG) $(filter-out %/vce_pkg.sv,$(wildcard $(VCE32_SRC)/rtl/common/*.sv)) \
            $(sort $(wildcard $(VCE32_SRC)/rtl/top/*.sv))

# CONSTRAINTS AND SCRIPTS
SDC_FUNC = $(CURDIR)/constraints/vce_top.func.sdc
SDC_SHIFT = $(CURDIR)/constraints/vce_top.shift.sdc
FLOORPLAN_TCL = $(FLOW_DIR)/vce_top/floorplan.tcl
PDN_TCL = $(FLOW_DIR)/vce_top/pdn.tcl
PINS_TCL = $(FLOW_DIR)/vce_top/pins.tcl

# LANE
LANE_LEVEL = vce32_lane
LANE_VIEWS = $(CURDIR)/build/$(LANE_LEVEL)/views
MACRO_GDS = $(CURDIR)/build/$(LANE_LEVEL)/final.gds
BLOCK_SHAPES = vce_lane=$(CURDIR)/build/$(LANE_LEVEL)/images/8_final.shapes

# CHECKS
TOP_LEVEL = vce32_top
FLOORPLAN_LEVEL = vce_top
OWN_DIR = $(CURDIR)/build/own_checks/vce32
RESET_DESIGN = designs/vce32_top.json
RESET_ID = 56434502
# The lanes' root clock buffers join the spot pins, so that both flat
# reports give the clock's arrival at each lane (doc/derivative.rst, Clock
# budget).
FLAT_SPOT_PINS = u_lane0/kxp_data[33]_reg/CLK u_lane2/kxp_data[33]_reg/CLK \
  u_lane3/g_slice[0].u_slice.u_ram.u_macro/rclk u_table_store0.u_ram.u_ram/clk read_data[33]_reg/CLK \
  u_lane0/clkbuf_0_dsp_clk/A u_lane1/clkbuf_0_dsp_clk/A u_lane2/clkbuf_0_dsp_clk/A u_lane3/clkbuf_0_dsp_clk/A

# CLOCK TREE
# The top's tree without the tree builder's latency balancing of dsp_clk,
# which had made the register tree 80 ps later than the lanes
# (flow/vce32_top/cts.tcl).
CTS_TCL = $(FLOW_DIR)/vce32_top/cts.tcl
CTS_SOURCES = $(FLOW_DIR)/vce_top/cts.tcl
# The register tree's target is 40 ps later than the top's. In vce32-top-3
# the tree stage put the top's sinks at 495.0 to 532.8 ps on its estimate,
# and the flat clock report on the routed top found them from 439.7 ps,
# against the lanes' sinks up to 548.5 ps. Moved by 40 ps, the top's sinks
# lie from about 480 ps whether routing moved them all by that 55 ps or only
# the earliest, and end by 573 ps if it moved none but the earliest.
LANE_TREE_OFFSET = 75

# ROUTING
# Clock nets get their layers back after the repair rounds
# (flow/common/route_clock_layers.tcl).
ROUTE_TCL = $(FLOW_DIR)/common/route_clock_layers.tcl
ROUTE_SOURCES = $(FLOW_DIR)/common/route.tcl

# ECO
# The top must end with hold at FF of at least 10 ps, and setup at SS of at
# least the 20 ps floor. A threshold-voltage round on the extracted database
# follows the ECO stage where setup is under the floor plus ECO_VT_MARGIN.
HOLD_FLOOR = 10
ECO_VT_TCL = $(FLOW_DIR)/eco/vt_stage.tcl
ECO_VT_MARGIN = 5
ECO_VT_MAX = 200
ECO_HOLD_FLOOR = 10
export ECO_VT_MARGIN ECO_VT_MAX ECO_HOLD_FLOOR
# Then the slew round of the lane's ECO stage: vce32-top-3 failed signoff
# electrical on two table port nets at SS (364.3 and 340.9 ps).
ECO_SLEW_TCL = $(FLOW_DIR)/eco/slew_stage.tcl
