SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

LEVEL ?= vce_lane
THREADS := 8
FLOW_DIR := $(CURDIR)/flow
BUILD_DIR := $(CURDIR)/build/$(LEVEL)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The first threshold voltage gives the flops, ties and clock buffers.
VTS := L R SL
vt_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
LIB_SS := $(call vt_libs,SS)
LIB_FF := $(call vt_libs,FF)
LIB_TT := $(call vt_libs,TT)
SEQ_LIB_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VTS))VT_SS_nldm_220123.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PRIMARY := ASAP7_75t_$(firstword $(VTS))
TIEHI_CELL := TIEHIx1_$(PRIMARY) H
TIELO_CELL := TIELOx1_$(PRIMARY) L
MIN_BUF := BUFx2_$(PRIMARY) A Y
TAP_CELL := TAPCELL_$(PRIMARY)
PLACE_SITE := asap7sc7p5t

# LEVEL DEFAULTS
TOP = $(LEVEL)
VCE_PKG := $(CURDIR)/rtl/common/vce_pkg.sv
RTL_FILES = $(VCE_PKG) $(filter-out $(VCE_PKG),$(wildcard $(CURDIR)/rtl/common/*.sv))
SYNTH_BLACKBOXES =
SYNTH_KEEP =
SYNTH_ADDER_MAP =
MACRO_LEFS =
MACRO_LIBS_SS =
MACRO_LIBS_FF = $(MACRO_LIBS_SS)
MACRO_LIBS_TT = $(MACRO_LIBS_SS)
MACRO_LIBS_EARLY_SS =
MACRO_LIBS_EARLY_FF =
MACRO_LIBS_EARLY_TT =
SDC_FUNC = $(CURDIR)/constraints/$(LEVEL).func.sdc
SDC_SHIFT = $(CURDIR)/constraints/$(LEVEL).shift.sdc
FLOORPLAN_TCL = $(FLOW_DIR)/$(LEVEL)/floorplan.tcl
PDN_TCL = $(FLOW_DIR)/$(LEVEL)/pdn.tcl
# Scripts that a level's PDN_TCL sources
PDN_SOURCES =
PINS_TCL = $(FLOW_DIR)/$(LEVEL)/pins.tcl
LEVEL_INPUTS =
GDS_ALLOW_EMPTY =
MACRO_GDS =
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M6
MIN_CLOCK_LAYER = M4
PIN_LAYER_H = M4
PIN_LAYER_V = M5
SCAN_CHAINS =
SCAN_NOT_LAST =
SCAN_EXCLUDE =
PLACE_DENSITY = 0.62
VIEW_CLOCK_PORTS = dsp_clk
VIEW_CLOCK_SLEWS = 10 25 40
VIEW_DATA_SLEWS = 5 20 40 60
# Clock tables end flat at this ramp, above the 2,991 ps that the top's
# unbuffered lane clock nets show before its tree (top-views-1).
VIEW_CLOCK_FLAT_TO = 5000
VIEW_INPUT_SLEW = 60
VIEW_OUTPUT_CAP =
# The SDC's output load, at which the views' models are written
VIEW_OUTPUT_LOAD = 5
# Loads, fF, at which the views' output arrivals and edges are measured
VIEW_OUTPUT_LOADS = 0 1.5 3 5 8
VIEW_MODES = func shift
VIEW_CORNERS = ss ff tt
BUFFER_PORTS = 0
PLACE_HOLD_TCL =
MACRO_HALO = 1.08
TAP_DISTANCE = 25
CLOCK_PERIOD = 1000
CTS_TCL = $(FLOW_DIR)/common/cts.tcl
# Scripts that a level's CTS_TCL sources
CTS_SOURCES =
MACRO_CLOCK_PINS = rclk wclk clk
CTS_WIRE_LAYER = M5
CTS_BUFFERS = x4 x8 x12f
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 50
CTS_MACRO_DEPTH = 2
CTS_MACRO_BUFFER = x4
# Clock slew must stay under 60 ps at SS once routed, which read up to 10 ps
# over the placement estimate (lane-final-8: 61.7 ps on a net estimated at
# 51.7 ps).
CLOCK_SLEW_TARGET = 45
SETUP_MARGIN = 10
HOLD_MARGIN = 6
HOLD_FLOOR = 0
SETUP_FLOOR = 0
# A threshold-voltage round on the ECO stage's extracted database, for a
# level that sets it (flow/eco/vt_stage.tcl)
ECO_VT_TCL =
ECO_VT_FILES = $(if $(ECO_VT_TCL),$(ECO_VT_TCL) $(FLOW_DIR)/eco/vt_swap.tcl)
# A slew round after it, for a level that sets it (flow/eco/slew_stage.tcl)
ECO_SLEW_TCL =
ROUTE_TCL = $(FLOW_DIR)/common/route.tcl
# Scripts that a level's ROUTE_TCL sources
ROUTE_SOURCES =
ROUTE_ADJUSTMENT = 0.3
ROUTE_SETUP_MARGIN = 5
ROUTE_HOLD_MARGIN = 5
ROUTE_SLEW_MARGIN = 10
ROUTE_CAP_MARGIN = 10
FILL_CELLS = FILLERxp5 FILLER

# The derivative at 32 coefficients, whose levels read its sources' folder
-include $(FLOW_DIR)/vce32.mk
-include $(FLOW_DIR)/$(LEVEL)/level.mk
FLOORPLAN_LEVEL ?= $(LEVEL)

# SYNTHESIS SETTINGS
# Cells barred as in the platform, plus DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*
ABC_DRIVER := BUFx2_$(PRIMARY)
ABC_LOAD := 3.898

CORNERS := ss ff

export LEVEL THREADS FLOW_DIR BUILD_DIR PLATFORM_DIR TOP VCE_PKG RTL_FILES
export LIB_SS LIB_FF LIB_TT SEQ_LIB_SS TECH_LEF SC_LEFS MACRO_LEFS
export MACRO_LIBS_SS MACRO_LIBS_FF MACRO_LIBS_TT MACRO_LIBS_EARLY_SS MACRO_LIBS_EARLY_FF MACRO_LIBS_EARLY_TT
export TIEHI_CELL TIELO_CELL MIN_BUF TAP_CELL PLACE_SITE
export SYNTH_BLACKBOXES SYNTH_KEEP SYNTH_ADDER_MAP DONT_USE PNR_DONT_USE ABC_DRIVER ABC_LOAD CLOCK_PERIOD
export SDC_FUNC SDC_SHIFT FLOORPLAN_TCL PDN_TCL PINS_TCL
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER_H PIN_LAYER_V
export SCAN_CHAINS SCAN_NOT_LAST SCAN_EXCLUDE PLACE_DENSITY BUFFER_PORTS PLACE_HOLD_TCL MACRO_HALO TAP_DISTANCE CORNERS KERNEL_MACRO
export PRIMARY MACRO_CLOCK_PINS CTS_WIRE_LAYER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export VIEW_INPUT_SLEW VIEW_CLOCK_SLEWS VIEW_DATA_SLEWS VIEW_OUTPUT_LOAD VIEW_OUTPUT_LOADS CTS_MACRO_DEPTH CTS_MACRO_BUFFER CLOCK_SLEW_TARGET SETUP_MARGIN HOLD_MARGIN HOLD_FLOOR ROUTE_ADJUSTMENT SETUP_FLOOR ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN FILL_CELLS SC_GDS

# STAGE KEYS
# A stage's key hashes the content of its inputs, its settings and the key of
# the stage before it, so that dates never decide what runs.
key = $(shell { cat $(1) || echo missing; echo '$(2)'; } 2>/dev/null | sha256sum | cut -c1-16)

COMMON_OR := $(addprefix $(FLOW_DIR)/common/,open.tcl checks.tcl report.tcl extract.tcl)
synth_KEY := $(call key,$(RTL_FILES) $(LEVEL_INPUTS) $(MACRO_LIBS_SS) $(FLOW_DIR)/common/synth.tcl \
  $(FLOW_DIR)/common/abc.script $(SYNTH_ADDER_MAP),$(TOP) $(VTS) $(SYNTH_BLACKBOXES) $(SYNTH_KEEP) \
  $(DONT_USE) $(CLOCK_PERIOD) $(ABC_DRIVER) $(ABC_LOAD))
floorplan_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/floorplan.tcl $(FLOORPLAN_TCL) $(PINS_TCL) \
  $(SDC_FUNC) $(MACRO_LEFS),$(synth_KEY) $(PNR_DONT_USE) $(MACRO_HALO) $(TAP_DISTANCE) $(PIN_LAYER_H) \
  $(PIN_LAYER_V) $(CORE_SIDE) $(CORE_MARGIN) $(CHANNEL_PINS_PER_UM) $(PIN_MIN_GAP))
pdn_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/pdn.tcl $(PDN_TCL) $(PDN_SOURCES),$(floorplan_KEY))
scan_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/dft.tcl,$(pdn_KEY) $(SCAN_EXCLUDE))
place_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/place.tcl $(FLOW_DIR)/common/dft.tcl $(PINS_TCL) $(PLACE_HOLD_TCL) \
  $(SDC_SHIFT) $(FLOW_DIR)/common/mode.tcl,$(scan_KEY) $(SCAN_CHAINS) $(SCAN_NOT_LAST) $(PLACE_DENSITY) $(BUFFER_PORTS) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
cts_KEY := $(call key,$(COMMON_OR) $(CTS_TCL) $(CTS_SOURCES) $(FLOW_DIR)/common/clock_slew.tcl $(FLOW_DIR)/common/hold.tcl $(FLOW_DIR)/common/mode.tcl $(SDC_SHIFT),$(place_KEY) \
  $(MACRO_CLOCK_PINS) $(CTS_WIRE_LAYER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) \
  $(CTS_MACRO_DEPTH) $(CTS_MACRO_BUFFER) $(CLOCK_SLEW_TARGET) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LANE_CLOCK_TARGET) $(LANE_TREE_OFFSET))
route_KEY := $(call key,$(COMMON_OR) $(ROUTE_TCL) $(ROUTE_SOURCES) $(FLOW_DIR)/common/hold.tcl $(FLOW_DIR)/common/mode.tcl,$(cts_KEY) \
  $(ROUTE_ADJUSTMENT) $(MIN_CLOCK_LAYER) $(HOLD_FLOOR) $(ROUTE_SETUP_MARGIN) $(ROUTE_HOLD_MARGIN) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN))
eco_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/eco.tcl $(FLOW_DIR)/common/hold.tcl $(FLOW_DIR)/common/mode.tcl \
  $(ECO_VT_FILES) $(ECO_SLEW_TCL),$(route_KEY) $(SETUP_FLOOR)$(if $(ECO_VT_TCL), $(ECO_VT_MARGIN) $(ECO_VT_MAX) $(ECO_HOLD_FLOOR)))
finish_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/finish.tcl $(FLOW_DIR)/common/merge_gds.py \
  $(FLOW_DIR)/common/mode.tcl $(MACRO_GDS),$(eco_KEY) $(FILL_CELLS) $(GDS_ALLOW_EMPTY) $(SC_GDS))
# The views come from the final database. CI takes them from placement
# (VIEWS_FROM=place), so that the top can be synthesized early.
VIEWS_FROM ?= finish
VIEWS_CHECKPOINT_place := 5_place.odb
VIEWS_CHECKPOINT_finish := 8_final.odb
VIEWS_CHECKPOINT = $(VIEWS_CHECKPOINT_$(VIEWS_FROM))
export VIEWS_CHECKPOINT
views_KEY := $(call key,$(COMMON_OR) $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/characterise.tcl \
  $(FLOW_DIR)/common/merge_views.py $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_HANDOFF_FILES),$($(VIEWS_FROM)_KEY) $(VIEWS_FROM) $(VIEW_INPUT_SLEW) $(VIEW_OUTPUT_CAP) $(VIEW_OUTPUT_LOAD) $(VIEW_OUTPUT_LOADS) $(VIEW_CLOCK_SLEWS) $(VIEW_DATA_SLEWS) $(VIEW_CLOCK_FLAT_TO) \
  $(VIEW_CLOCK_PORTS) $(VIEW_MODES) $(VIEW_CORNERS))

STAGES := synth floorplan pdn scan place cts route eco finish views
STAMP = $(BUILD_DIR)/stamps/$(1).$($(1)_KEY)

# A stage that runs removes its own stamp and those of every later stage first.
define stage_begin
	@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	@rm -f $(foreach s,$(call stages_from,$(1)),$(BUILD_DIR)/stamps/$(s).*)
endef
stages_from = $(wordlist $(call stage_index,$(1)),99,$(STAGES))
stage_index = $(words $(call stages_upto,$(1),$(STAGES)))
stages_upto = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) $(call stages_upto,$(1),$(wordlist 2,99,$(2))))

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit

.PHONY: synth floorplan pdn scan place cts route eco finish views check keys run image selftest record ir
synth: $(call STAMP,synth)
floorplan: $(call STAMP,floorplan)
pdn: $(call STAMP,pdn)
scan: $(call STAMP,scan)
place: $(call STAMP,place)
cts: $(call STAMP,cts)
route: $(call STAMP,route)
eco: $(call STAMP,eco)
finish: $(call STAMP,finish)
views: $(call STAMP,views)

$(call STAMP,synth):
	$(call stage_begin,synth)
	yosys -c $(FLOW_DIR)/common/synth.tcl -l $(BUILD_DIR)/logs/synth.log > /dev/null
	@touch $@

$(call STAMP,floorplan): | $(call STAMP,synth)
	$(call stage_begin,floorplan)
	$(OPENROAD) $(FLOW_DIR)/common/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log
	@touch $@

$(call STAMP,pdn): | $(call STAMP,floorplan)
	$(call stage_begin,pdn)
	$(OPENROAD) $(FLOW_DIR)/common/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log
	@touch $@

$(call STAMP,scan): | $(call STAMP,pdn)
	$(call stage_begin,scan)
	$(OPENROAD) $(FLOW_DIR)/common/scan.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan.log
	@touch $@

$(call STAMP,place): | $(call STAMP,scan)
	$(call stage_begin,place)
	$(OPENROAD) $(FLOW_DIR)/common/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log
	MODE=shift SDC=$(SDC_SHIFT) $(OPENROAD) $(FLOW_DIR)/common/mode.tcl 2>&1 | tee $(BUILD_DIR)/logs/place_shift.log
	@touch $@

# Each later stage also times its checkpoint in the shift mode.
shift_report = MODE=shift SDC=$(SDC_SHIFT) CHECKPOINT=$(2) TAG=$(1) $(OPENROAD) $(FLOW_DIR)/common/mode.tcl \
  2>&1 | tee $(BUILD_DIR)/logs/$(1)_shift.log

$(call STAMP,cts): | $(call STAMP,place)
	$(call stage_begin,cts)
	$(OPENROAD) $(CTS_TCL) 2>&1 | tee $(BUILD_DIR)/logs/cts.log
	$(call shift_report,cts,6_cts.odb)
	@touch $@

$(call STAMP,route): | $(call STAMP,cts)
	$(call stage_begin,route)
	$(OPENROAD) $(ROUTE_TCL) 2>&1 | tee $(BUILD_DIR)/logs/route.log
	$(call shift_report,route,7_route.odb)
	@touch $@

$(call STAMP,eco): | $(call STAMP,route)
	$(call stage_begin,eco)
	$(OPENROAD) $(FLOW_DIR)/common/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco.log
	$(if $(ECO_VT_TCL),$(OPENROAD) $(ECO_VT_TCL) 2>&1 | tee $(BUILD_DIR)/logs/eco_vt.log)
	$(if $(ECO_SLEW_TCL),$(OPENROAD) $(ECO_SLEW_TCL) 2>&1 | tee $(BUILD_DIR)/logs/eco_slew.log)
	$(call shift_report,eco,7_eco.odb)
	@touch $@

$(call STAMP,finish): | $(call STAMP,eco)
	$(call stage_begin,finish)
	$(OPENROAD) $(FLOW_DIR)/common/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/finish.log
	$(PYTHON_EXE) $(FLOW_DIR)/common/merge_gds.py --def $(BUILD_DIR)/final.def --out $(BUILD_DIR)/final.gds \
	  --lefs $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) $(MACRO_GDS) --allow-missing $(GDS_ALLOW_EMPTY) \
	  2>&1 | tee $(BUILD_DIR)/logs/merge_gds.log
	$(call shift_report,final,8_final.odb)
	@touch $@

# Each corner's view comes from a session of its own, from the SDC without
# its driving cells. views.tcl writes the LEF abstract and a first Liberty
# model a corner, taken at an ideal clock edge. The hand-off views
# (views/handoff), which the parent is built on, are characterised at every
# pair of clock and data edge, one session for each mode and corner, side by
# side for the corners of a mode, and merged into a late and an early view.
VIEW_THREADS := 4
view_name = $(TOP)$(if $(filter shift,$(1)),_shift)_$(2)
view_points = $(foreach c,$(VIEW_CLOCK_SLEWS),$(foreach d,$(VIEW_DATA_SLEWS),\
  --point $(c):$(d):$(BUILD_DIR)/views/handoff/points/$(call view_name,$(1),$(2)_c$(c)_d$(d)).lib) \
  --outputs $(c):$(BUILD_DIR)/views/handoff/points/$(call view_name,$(1),$(2)_c$(c)).outputs.tsv)
$(call STAMP,views): | $(call STAMP,$(VIEWS_FROM))
	$(call stage_begin,views)
	rm -rf $(BUILD_DIR)/views
	@mkdir -p $(BUILD_DIR)/views/handoff
	for corner in ss ff tt; do \
	  CORNERS=$$corner $(OPENROAD) $(FLOW_DIR)/common/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_SDC=$$( [ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ) CORNERS=$$corner \
	      VIEWS_DIR=$(BUILD_DIR)/views/handoff THREADS=$(VIEW_THREADS) openroad -threads $(VIEW_THREADS) -no_init -no_splash \
	      -exit $(FLOW_DIR)/common/characterise.tcl > $(BUILD_DIR)/logs/characterise_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  failed=0; for corner in $(VIEW_CORNERS); do wait -n || failed=1; done; \
	  [ $$failed -eq 0 ] || { echo "views: a session of mode $$mode failed, see $(BUILD_DIR)/logs/characterise_$${mode}_*.log"; exit 1; }; \
	done
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  python3 $(FLOW_DIR)/common/merge_views.py $(call view_points,$(mode),$(corner)) \
	    --library $(call view_name,$(mode),$(corner)) --out $(BUILD_DIR)/views/handoff/$(call view_name,$(mode),$(corner)).lib \
	    --early-out $(BUILD_DIR)/views/handoff/$(call view_name,$(mode),$(corner))_early.lib \
	    --clock-ports $(VIEW_CLOCK_PORTS) --data-limit $(VIEW_INPUT_SLEW) --clock-flat-to $(VIEW_CLOCK_FLAT_TO) \
	    $(if $(VIEW_OUTPUT_CAP),--output-cap-limit $(VIEW_OUTPUT_CAP)) | tee -a $(BUILD_DIR)/logs/views_merge.log;))
	@touch $@

check: $(if $(NO_DEPS),,$(call STAMP,place))
	python3 scripts/check_floorplan.py --level $(FLOORPLAN_LEVEL) --build $(BUILD_DIR) --package $(VCE_PKG)

keys:
	@$(foreach s,$(STAGES),echo "$(s) $($(s)_KEY) $(if $(wildcard $(call STAMP,$(s))),done,pending)";)

clean-%:
	rm -f $(foreach s,$(call stages_from,$*),$(BUILD_DIR)/stamps/$(s).*)

# An OpenROAD script of one's own in the stages' environment, for reading a checkpoint
run:
	$(OPENROAD) $(SCRIPT)

# Pictures of a checkpoint, for example CHECKPOINT=5_place.odb
image:
	$(OPENROAD) $(FLOW_DIR)/common/image.tcl

# The stages must refuse bad constraints, macro placement and supply connections
selftest: $(call STAMP,floorplan)
	flow/common/selftest.sh

# One row in runs/runs.csv for the last stage run, for example RUN=lane-place-3 NOTE="..."
record:
	python3 $(FLOW_DIR)/common/record.py --run "$(RUN)" --level $(LEVEL) --build $(BUILD_DIR) \
	  --package $(VCE_PKG) --note "$(NOTE)"

# Static drop of the placed grid at the typical corner, every net toggling at IR_ACTIVITY
IR_ACTIVITY := 0.1
ir: $(call STAMP,place)
	CORNERS=tt IR_ACTIVITY=$(IR_ACTIVITY) $(OPENROAD) $(FLOW_DIR)/common/ir.tcl 2>&1 | tee $(BUILD_DIR)/logs/ir.log

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of a level, from
# its final database.
HANDOFF_DIR = $(BUILD_DIR)/handoff
export HANDOFF_DIR
.PHONY: handoff
handoff: views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(BUILD_DIR)/8_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(BUILD_DIR)/views/$(TOP).lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(BUILD_DIR)/views/handoff/$(call view_name,$(mode),$(corner)).lib \
	  $(BUILD_DIR)/views/handoff/$(call view_name,$(mode),$(corner))_early.lib)) $(HANDOFF_DIR)/
	MODE=func SDC=$(SDC_FUNC) $(OPENROAD) $(FLOW_DIR)/common/handoff.tcl > $(BUILD_DIR)/logs/handoff_func.log 2>&1
	MODE=shift SDC=$(SDC_SHIFT) $(OPENROAD) $(FLOW_DIR)/common/handoff.tcl > $(BUILD_DIR)/logs/handoff_shift.log 2>&1
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@echo "hand-off views of $(TOP) in $(HANDOFF_DIR)"

# SIGN-OFF
# Every level from its committed files to GDS, the sign-off command on each and
# the checks of our own. Only SIGNOFF PASS at both levels passes.
.PHONY: signoff check-final
# The script starts with a clean environment, because this make exports the
# lane's level settings, which would enter the top's stage keys.
signoff:
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  PYTHON_EXE="$$PYTHON_EXE" TMPDIR="$${TMPDIR:-/tmp}" flow/signoff.sh

# The derivative at 32 coefficients, both levels from its sources to GDS,
# signed off with every check of our own (doc/derivative.rst)
.PHONY: signoff-vce32
signoff-vce32:
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
	  PYTHON_EXE="$$PYTHON_EXE" TMPDIR="$${TMPDIR:-/tmp}" flow/signoff_vce32.sh

# The final database against the floorplan: the lane's utilization, outline,
# macros, keep-outs, pins and chains, or the top's outline, lanes, table
# macros, pin edges and routing layers
FINAL_STAGE ?= finish
check-final: $(FINAL_STAGE)
	python3 scripts/check_floorplan.py --level $(FLOORPLAN_LEVEL) --build $(BUILD_DIR) --odb 8_final.odb \
	  --package $(VCE_PKG) $(if $(filter vce_lane,$(FLOORPLAN_LEVEL)),--util-min 52 --util-max 56)

# Check targets of their own
-include flow/checks.mk

# FUNCTIONAL ECO
-include flow/eco.mk
