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

# ROUTING
# Clock nets route on M5 and M6. On M4 and up, the leaf of a slice stage gate
# whose driver stood east of slice 1's macro and seven of its sinks west of
# it went round the macro, and its sinks saw 130.6 ps of slew at TT in the
# lane's sign-off run of vce32-lane-2.
MIN_CLOCK_LAYER = M5

# CHECKS
FLOORPLAN_LEVEL = vce_lane
LANE_LEVEL = vce32_lane
