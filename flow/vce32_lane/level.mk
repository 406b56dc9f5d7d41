# The lane at 32 coefficients keeps the lane's scripts and settings.
include $(FLOW_DIR)/vce_lane/level.mk

# SYNTHESIS
# The derivative's copy of the sources (make vce32-src)
TOP = vce_lane
VCE_PKG = $(VCE32_SRC)/rtl/common/vce_pkg.sv
RTL_FILES = $(VCE_PKG) $(filter-out %/vce_pkg.sv,$(wildcard $(VCE32_SRC)/rtl/common/*.sv)) \
            $(sort $(wildcard $(VCE32_SRC)/rtl/lane/*.sv))

# CONSTRAINTS AND SCRIPTS
SDC_FUNC = $(CURDIR)/constraints/vce_lane.func.sdc
SDC_SHIFT = $(CURDIR)/constraints/vce_lane.shift.sdc
FLOORPLAN_TCL = $(FLOW_DIR)/vce_lane/floorplan.tcl
PDN_TCL = $(FLOW_DIR)/vce32_lane/pdn.tcl
PDN_SOURCES = $(FLOW_DIR)/vce_lane/pdn.tcl
PINS_TCL = $(FLOW_DIR)/vce_lane/pins.tcl

# FLOORPLAN
# Eight kernel macros. The core of lane-place-3, the placement at 32 of the
# sizing runs (runs/lane-sizing.rst), is the largest whose outline stays
# within the derivative's 13,700 um2 (doc/derivative.rst, Lane).
CORE_SIDE := 114.48

# CLOCK TREE
# A clock gate whose sinks stand on both sides of a kernel macro gets a copy
# on the far side (flow/vce32_lane/cts.tcl). Routing the clock on M5 and M6
# instead, over the macros, left one gated leaf at 106.3 ps of slew at TT and
# spread the lane's sinks over 86.3 ps at SS (vce32-lane-3).
CTS_TCL = $(FLOW_DIR)/vce32_lane/cts.tcl
CTS_SOURCES = $(FLOW_DIR)/common/cts.tcl

# ROUTING
# Clock nets get their layers back after the repair rounds
# (flow/common/route_clock_layers.tcl).
ROUTE_TCL = $(FLOW_DIR)/common/route_clock_layers.tcl
ROUTE_SOURCES = $(FLOW_DIR)/common/route.tcl

# ECO
# A slew round on the ECO stage's extracted database (flow/eco/slew_stage.tcl)
ECO_VT_TCL = $(FLOW_DIR)/eco/slew_stage.tcl
ECO_HOLD_FLOOR = 10
export ECO_HOLD_FLOOR

# CHECKS
FLOORPLAN_LEVEL = vce_lane
LANE_LEVEL = vce32_lane
