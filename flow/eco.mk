# The counter clear is a change to release 1.1, made as an ECO. The tree's
# rtl/, model/ and tb/ stay at release 1.1, and eco/*.patch applied to a copy
# of them in build/eco/src gives the changed design.
ECO_PATCHES = $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SOURCES = $(sort $(wildcard $(CURDIR)/rtl/*/*.sv $(CURDIR)/model/*.py $(CURDIR)/tb/* $(CURDIR)/sim/*))
ECO_SRC_KEY = $(call key,$(ECO_PATCHES) $(ECO_SOURCES),$(notdir $(ECO_SOURCES)))

.PHONY: eco-src
eco-src:
	@if [ "$$(cat build/eco/src.key 2>/dev/null)" = "$(ECO_SRC_KEY)" ]; then \
	  echo "build/eco/src is up to date"; \
	else \
	  rm -rf build/eco/src build/eco/src.key && mkdir -p build/eco/src && \
	  cp -r rtl model tb sim build/eco/src/ && mkdir -p build/eco/src/tests && \
	  for patch in $(ECO_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -p1 -s -d build/eco/src < $$patch || exit 1; \
	  done && \
	  find build/eco/src -name '*.orig' -delete && \
	  cd build/eco/src && python3 model/gen_cases.py > ../gen_cases.log && cd $(CURDIR) && \
	  echo "$(ECO_SRC_KEY)" > build/eco/src.key; \
	fi

# ECO STAGES of the changed top (LEVEL=vce_top_eco), whose settings and keys
# are in flow/vce_top_eco/level.mk
ifeq ($(LEVEL),vce_top_eco)
eco_stamp = $(BUILD_DIR)/stamps/$(1).$($(1)_KEY)
eco_begin = @mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports; \
  rm -f $(foreach s,$(1),$(BUILD_DIR)/stamps/$(s).*) $(BUILD_DIR)/stamps/views.*

.PHONY: eco_patch eco_repair eco_finish
eco_patch: $(call eco_stamp,eco_patch)
eco_repair: $(call eco_stamp,eco_repair)
eco_finish: $(call eco_stamp,eco_finish)

$(call eco_stamp,eco_patch): | $(call STAMP,synth)
	@test -f $(ECO_START_DB) -a -n "$(ECO_START_KEY)" || { echo "ERROR: release 1.1's top is not built in $(ECO_START)"; exit 1; }
	$(call eco_begin,eco_patch eco_repair eco_finish)
	$(OPENROAD) $(FLOW_DIR)/eco/apply.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_patch.log
	@touch $@

$(call eco_stamp,eco_repair): | $(call eco_stamp,eco_patch)
	$(call eco_begin,eco_repair eco_finish)
	$(OPENROAD) $(FLOW_DIR)/eco/repair.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_repair.log
	$(call shift_report,eco,7_eco.odb)
	@touch $@

$(call eco_stamp,eco_finish): | $(call eco_stamp,eco_repair)
	$(call eco_begin,eco_finish)
	$(OPENROAD) $(FLOW_DIR)/common/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/finish.log
	$(PYTHON_EXE) $(FLOW_DIR)/common/merge_gds.py --def $(BUILD_DIR)/final.def --out $(BUILD_DIR)/final.gds \
	  --lefs $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --gds $(SC_GDS) $(MACRO_GDS) --allow-missing $(GDS_ALLOW_EMPTY) \
	  2>&1 | tee $(BUILD_DIR)/logs/merge_gds.log
	$(call shift_report,final,8_final.odb)
	@touch $@
endif
