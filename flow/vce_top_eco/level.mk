# The changed top starts from release 1.1's top and keeps its settings.
include $(FLOW_DIR)/vce_top/level.mk

# CONSTRAINTS
# The top's, since the change adds no port or clock
SDC_FUNC = $(CURDIR)/constraints/vce_top.func.sdc
SDC_SHIFT = $(CURDIR)/constraints/vce_top.shift.sdc

# SYNTHESIS
# The patched copy of the RTL (make eco-src) is synthesised as the top was.
ECO_SRC = $(CURDIR)/build/eco/src
RTL_FILES = $(ECO_SRC)/rtl/common/vce_pkg.sv $(filter-out %/vce_pkg.sv,$(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
            $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
VCE_PKG = $(ECO_SRC)/rtl/common/vce_pkg.sv

# ECO STAGES
# The start is release 1.1's routed top as make builds it. Its finish stamp
# carries the content key of every input of that build.
ECO_START = $(CURDIR)/build/vce_top
ECO_START_DB = $(ECO_START)/8_final.odb
ECO_START_NETLIST = $(ECO_START)/final.v
ECO_START_KEY = $(notdir $(wildcard $(ECO_START)/stamps/finish.*))
# Scan enables, chain inputs and outputs exist in the layout only, and are
# compared by signoff's equivalence in the functional mode alone.
ECO_SKIP = */SE u_lane*/scan_in* port:scan_out*
export ECO_START_DB ECO_START_NETLIST ECO_SKIP

eco_patch_KEY = $(call key,$(COMMON_OR) $(FLOW_DIR)/eco/apply.tcl $(FLOW_DIR)/eco/common.tcl \
  $(FLOW_DIR)/eco/patch.py $(ECO_START_NETLIST),$(synth_KEY) $(ECO_START_KEY) $(ECO_SKIP))
eco_repair_KEY = $(call key,$(COMMON_OR) $(FLOW_DIR)/eco/repair.tcl $(FLOW_DIR)/eco/common.tcl \
  $(FLOW_DIR)/eco/vt_swap.tcl $(FLOW_DIR)/common/hold.tcl $(FLOW_DIR)/common/mode.tcl,$(eco_patch_KEY) \
  $(SETUP_FLOOR) $(HOLD_FLOOR) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_FLOOR) $(ECO_VT_MARGIN) $(ECO_VT_MAX) \
  $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN))
eco_finish_KEY = $(call key,$(COMMON_OR) $(FLOW_DIR)/common/finish.tcl $(FLOW_DIR)/common/merge_gds.py \
  $(FLOW_DIR)/common/mode.tcl $(MACRO_GDS),$(eco_repair_KEY) $(FILL_CELLS) $(GDS_ALLOW_EMPTY) $(SC_GDS))
VIEWS_FROM = eco_finish
VIEWS_CHECKPOINT_eco_finish := 8_final.odb

# TIMING ROUNDS
# Each round repairs on the extracted parasitics of the database that it
# changes, and a round whose reroute leaves the floor missed is followed by
# another, up to ECO_ROUNDS.
# The repair aims 10 ps over the 20 ps floor. Its own figure after a round
# came out 19.7 to 27.3 ps better than the extracted one (eco-clear-1), but
# aiming 25 ps over stopped the repair with RSZ-0074 (eco-clear-2). Hold must
# not fall below release 1.1's +10.9 ps at FF.
# A round's threshold-voltage swaps are timed on the extracted parasitics, so
# their aim needs only the few ps between the flow's extraction and
# signoff's (none at eco-clear-3: +15.6 ps in both), and at most ECO_VT_MAX
# cells change.
# On release 1.1's top with the patched slave the rounds gave -0.2, +3.1 and
# +12.3 ps at SS (make-signoff-15's trial), still gaining, so five are allowed.
ECO_ROUNDS = 5
ECO_SETUP_MARGIN = 10
ECO_HOLD_FLOOR = 10.9
ECO_VT_MARGIN = 5
ECO_VT_MAX = 200
# The flow's extraction and signoff's gave the same slew at the patch's worst
# pin (416.7 ps at SS, make-signoff-14), so a small margin serves.
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10
export ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_FLOOR ECO_VT_MARGIN ECO_VT_MAX ECO_SLEW_MARGIN ECO_CAP_MARGIN

# CHECKS
# The top's own checks read this level's build, and write beside the top's.
TOP_LEVEL = vce_top_eco
OWN_DIR = $(CURDIR)/build/own_checks/eco
RESET_DESIGN = designs/vce_top_eco.json
RESET_ID = 56434502
FINAL_STAGE = eco_finish
FLOORPLAN_LEVEL = vce_top
