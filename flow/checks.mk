# OWN CHECKS
# The clock report exits 3 where the tree is not built, so that ideal clocks
# never read as a pass.

OWN_THREADS := 3
OWN_DIR ?= $(CURDIR)/build/own_checks
# The top level whose build the top's checks read: vce_top, or the changed
# top vce_top_eco, which keeps the top's names and settings.
TOP_LEVEL ?= vce_top
# The lane level that the top's checks read with it
LANE_LEVEL ?= vce_lane
OWN_LEVEL_DIR = $(OWN_DIR)/$(LEVEL)
OWN_OPENROAD = openroad -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_STA = sta -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_TIMEOUT := 3600

# The latest database of a level, from placement on, and its extracted SPEF if any
OWN_STAGES := 8_final 7_eco 7_route 6_cts 5_place
latest_db = $(firstword $(wildcard $(foreach stage,$(OWN_STAGES),$(CURDIR)/build/$(1)/$(stage).odb)))
latest_spef = $(wildcard $(basename $(call latest_db,$(1))).spef)
OWN_DB = $(call latest_db,$(LEVEL))
LANE_DB = $(call latest_db,$(LANE_LEVEL))
TOP_DB = $(call latest_db,$(TOP_LEVEL))

# Liberty by corner. The macros have one view for all corners, and the lane
# has none here: the flat sessions read its netlist instead.
OWN_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
own_libs = $(LIB_$(1)) $(OWN_MACRO_LIBS)

# NETLISTS
# A level's final.v once it exists, else one written from its latest database.
level_netlist = $(or $(wildcard $(CURDIR)/build/$(1)/final.v),$(OWN_DIR)/netlist/$(1).v)
TOP_NETLIST = $(call level_netlist,$(TOP_LEVEL))
LANE_NETLIST = $(call level_netlist,$(LANE_LEVEL))

$(OWN_DIR)/netlist/%.v: own-force
	@mkdir -p $(OWN_DIR)/netlist
	@test -n "$(call latest_db,$*)" || { echo "ERROR: no database in build/$*"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(call latest_db,$*) $@ > $(OWN_DIR)/netlist/$*.tcl
	$(OWN_OPENROAD) $(OWN_DIR)/netlist/$*.tcl > $(OWN_DIR)/netlist/$*.log 2>&1 || { cat $(OWN_DIR)/netlist/$*.log; exit 1; }
	@echo "$@ from $(call latest_db,$*)"

.PHONY: own-force scan-sim reset-xcheck slvt clock-report flat-timing flat-clock-agreement own-checks \
  own-checks-selftest flat-timing-selftest view-check view-check-selftest
own-force:

# SCAN SHIFT
SCAN_NETLISTS_vce_lane = $(LANE_NETLIST)
SCAN_NETLISTS_vce_top = $(TOP_NETLIST) $(LANE_NETLIST)
SCAN_CLOCKS_vce_lane = dsp_clk
SCAN_CLOCKS_vce_top = dsp_clk fab_clk
SCAN_CHAIN_COUNT_vce_lane = 4
SCAN_CHAIN_COUNT_vce_top = 20
SCAN_NETLISTS_vce_top_eco = $(SCAN_NETLISTS_vce_top)
SCAN_CLOCKS_vce_top_eco = $(SCAN_CLOCKS_vce_top)
SCAN_CHAIN_COUNT_vce_top_eco = $(SCAN_CHAIN_COUNT_vce_top)
SCAN_NETLISTS_vce32_lane = $(SCAN_NETLISTS_vce_lane)
SCAN_CLOCKS_vce32_lane = $(SCAN_CLOCKS_vce_lane)
SCAN_CHAIN_COUNT_vce32_lane = $(SCAN_CHAIN_COUNT_vce_lane)
SCAN_NETLISTS_vce32_top = $(SCAN_NETLISTS_vce_top)
SCAN_CLOCKS_vce32_top = $(SCAN_CLOCKS_vce_top)
SCAN_CHAIN_COUNT_vce32_top = $(SCAN_CHAIN_COUNT_vce_top)

scan-sim: $(SCAN_NETLISTS_$(LEVEL))
	@mkdir -p $(OWN_LEVEL_DIR)
	python3 scripts/scan_shift_sim.py $(addprefix --netlist ,$(SCAN_NETLISTS_$(LEVEL))) --top $(TOP) \
	  --liberty $(LIB_SS) $(addprefix --clock ,$(SCAN_CLOCKS_$(LEVEL))) --chains $(SCAN_CHAIN_COUNT_$(LEVEL)) \
	  --timeout $(OWN_TIMEOUT) --out $(OWN_LEVEL_DIR)/scan_sim $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) \
	  2>&1 | tee $(OWN_LEVEL_DIR)/scan_sim.log

# RESET X CHECK
RESET_DESIGN ?= design.json
RESET_ID ?= 56434501
reset-xcheck:
	@mkdir -p $(OWN_DIR)/$(TOP_LEVEL)
	python3 scripts/reset_xcheck.py --design $(RESET_DESIGN) --id $(RESET_ID) --out $(OWN_DIR)/$(TOP_LEVEL)/reset_xcheck \
	  $(addprefix --replace ,$(RESET_REPLACE)) 2>&1 | tee $(OWN_DIR)/$(TOP_LEVEL)/reset_xcheck.log

# SLVT SHARE
slvt:
	@mkdir -p $(OWN_LEVEL_DIR)
	DB=$(OWN_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_LEVEL_DIR)/slvt.log

# CLOCK TREE
# The lane is read from its database. The top is read flat from the files that
# the flat timing reads (below), so that the lanes' sinks count from the top's
# port and both checks see the same clock arrivals.
CLOCK_MODES := func shift
CLOCK_CORNERS := ss tt ff
CLOCK_SPEF_vce_lane = $(call latest_spef,$(LANE_LEVEL))
CLOCK_SPEF_vce_top = $(call flat_spef,$(1))
CLOCK_SOURCE_vce_lane = DB=$(LANE_DB) PLATFORM_DIR=$(PLATFORM_DIR)
CLOCK_SOURCE_vce_top = NETLISTS="$(FLAT_NETLISTS)" TOP=vce_top SPOT_PINS='$(FLAT_SPOT_PINS)'
CLOCK_TOOL_vce_lane = $(OWN_OPENROAD)
CLOCK_TOOL_vce_top = $(OWN_STA)
CLOCK_SPEF_vce_top_eco = $(call flat_spef,$(1))
CLOCK_SOURCE_vce_top_eco = $(CLOCK_SOURCE_vce_top)
CLOCK_TOOL_vce_top_eco = $(OWN_STA)
CLOCK_SPEF_vce32_lane = $(CLOCK_SPEF_vce_lane)
CLOCK_SOURCE_vce32_lane = $(CLOCK_SOURCE_vce_lane)
CLOCK_TOOL_vce32_lane = $(CLOCK_TOOL_vce_lane)
CLOCK_SPEF_vce32_top = $(call flat_spef,$(1))
CLOCK_SOURCE_vce32_top = $(CLOCK_SOURCE_vce_top)
CLOCK_TOOL_vce32_top = $(OWN_STA)

clock-report:
	@mkdir -p $(OWN_LEVEL_DIR)/clock
	@worst=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  case $$corner in \
	    ss) libs="$(call own_libs,SS)"; spef="$(call CLOCK_SPEF_$(LEVEL),SS)";; \
	    tt) libs="$(call own_libs,TT)"; spef="$(call CLOCK_SPEF_$(LEVEL),TT)";; \
	    ff) libs="$(call own_libs,FF)"; spef="$(call CLOCK_SPEF_$(LEVEL),FF)";; esac; \
	  case $$mode in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; esac; \
	  log=$(OWN_LEVEL_DIR)/clock/$${mode}_$$corner.log; \
	  $(CLOCK_SOURCE_$(LEVEL)) SPEF="$$spef" MODE=$$mode CORNER=$$corner SDC=$$sdc LIBS="$$libs" \
	    timeout $(OWN_TIMEOUT) $(CLOCK_TOOL_$(LEVEL)) scripts/clock_tree_report.tcl > $$log 2>&1; rc=$$?; \
	  verdict=$$(grep -E '^CLOCK TREE (PASS|FAIL|N/A)$$' $$log | tail -1); \
	  case "$$rc:$$verdict" in "0:CLOCK TREE PASS") ;; "3:CLOCK TREE N/A") [ $$worst -eq 1 ] || worst=3;; \
	    *) worst=1; [ -n "$$verdict" ] || verdict="CLOCK TREE FAIL (exit $$rc, no verdict)";; esac; \
	  grep -E '^(dsp_clk|fab_clk|clock slew|ERROR)' $$log | sed "s/^/$$mode $$corner  /"; \
	  echo "$$mode $$corner  $$verdict"; \
	done; done; \
	case $$worst in 0) echo "CLOCK REPORT PASS";; 3) echo "CLOCK REPORT N/A: no clock tree in the database";; *) echo "CLOCK REPORT FAIL";; esac; \
	exit $$worst

# FLAT TIMING
# The top's and the lane's netlists and SPEFs in one sta session for each mode
# and corner, with the lane's SPEF read under each of its instances. By default
# the files are those that signoff exported and timed for each level
# (signoff/LEVEL/layout/final.v, signoff/LEVEL/parasitics/CORNER.spef).
# FLAT_FROM=flow reads the flow's final.v and 8_final.spef of each level
# instead, one SPEF for all corners. OWN_BUILD moves both to another build root.
OWN_BUILD = $(CURDIR)/build
FLAT_FROM = signoff
FLAT_MODES := func shift
FLAT_CORNERS := ss tt ff
FLAT_BLOCKS := u_lane0 u_lane1 u_lane2 u_lane3
flat_netlist_signoff = $(OWN_BUILD)/signoff/$(1)/layout/final.v
flat_spef_signoff = $(OWN_BUILD)/signoff/$(1)/parasitics/$(2).spef
flat_netlist_flow = $(OWN_BUILD)/$(1)/final.v
flat_spef_flow = $(OWN_BUILD)/$(1)/8_final.spef
FLAT_NETLISTS = $(call flat_netlist_$(FLAT_FROM),$(TOP_LEVEL)) $(call flat_netlist_$(FLAT_FROM),$(LANE_LEVEL))
flat_spef = $(call flat_spef_$(FLAT_FROM),$(TOP_LEVEL),$(1)) \
  $(foreach block,$(FLAT_BLOCKS),$(block)=$(call flat_spef_$(FLAT_FROM),$(LANE_LEVEL),$(1)))

# Pins whose clock arrival both the flat timing and the top's clock report
# print: lane registers, a kernel macro, a table macro and a top register.
FLAT_SPOT_PINS ?= u_lane0/kxp_data[33]_reg/CLK u_lane2/kxp_data[33]_reg/CLK \
  u_lane3/g_slice[0].u_slice.u_ram.u_macro/rclk u_table_store0.u_ram.u_ram/clk read_data[33]_reg/CLK
FLAT_RESULT = ^(func|shift) +(ss|tt|ff) +(setup|hold) +all

flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	@case "$(FLAT_FROM)" in signoff|flow) ;; *) echo "FLAT TIMING FAIL: FLAT_FROM is signoff or flow"; exit 1;; esac
	@worst=0; : > $(OWN_DIR)/flat/summary.txt; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$corner in \
	    ss) libs="$(call own_libs,SS)"; spef="$(call flat_spef,SS)";; \
	    tt) libs="$(call own_libs,TT)"; spef="$(call flat_spef,TT)";; \
	    ff) libs="$(call own_libs,FF)"; spef="$(call flat_spef,FF)";; esac; \
	  log=$(OWN_DIR)/flat/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner OUT_DIR=$(OWN_DIR)/flat TOP=vce_top NETLISTS="$(FLAT_NETLISTS)" \
	    BLOCK_INSTANCES="$(FLAT_BLOCKS)" SDC=$(CURDIR)/constraints/vce_top.$$mode.sdc LIBS="$$libs" SPEF="$$spef" \
	    SPOT_PINS='$(FLAT_SPOT_PINS)' timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/flat_timing.tcl > $$log 2>&1; rc=$$?; \
	  verdict=$$(grep -E '^FLAT TIMING (PASS|FAIL)$$' $$log | tail -1); \
	  results=$$(grep -cE '$(FLAT_RESULT)' $$log); \
	  messages=$$(grep -E '^(Warning|Error)' $$log | head -3); \
	  if [ $$rc -eq 0 ] && [ "$$verdict" = "FLAT TIMING PASS" ] && [ $$results -eq 2 ] && [ -z "$$messages" ]; then :; \
	  elif [ $$rc -eq 1 ] && [ "$$verdict" = "FLAT TIMING FAIL" ] && [ -z "$$messages" ]; then worst=1; \
	  else worst=1; verdict="FLAT TIMING FAIL (exit $$rc, $$results results, $${verdict:-no verdict})"; fi; \
	  [ -z "$$messages" ] || echo "$$messages"; \
	  grep -E '^ERROR' $$log; \
	  grep -E '$(FLAT_RESULT)' $$log | tee -a $(OWN_DIR)/flat/summary.txt; \
	  echo "$$mode $$corner  $$verdict"; \
	done; done; \
	echo "files: $(FLAT_NETLISTS) $(call flat_spef,CORNER)"; \
	if [ $$worst -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; \
	exit $$worst

# VIEW CHECK
# The lanes' views are timed in the top, and the top's views in a wrapper of
# one instance, each pair read as late and early view. Both are compared pin
# by pin with a flat session under one characterisation SDC: the mode's
# clocks, load, case analysis, exceptions and derates, with every port
# against its clock at the port, its delay 0, the clock ramp and the data
# edge below. A view may be 3 ps optimistic and 15 ps pessimistic on any pin
# and check.
VIEW_CHECK_DIR = $(OWN_DIR)/view_check
VIEW_CHECK_MODES := func shift
VIEW_CHECK_CORNERS := ss tt ff
VIEW_CHECK_CLOCK_SLEW_SS := 25
VIEW_CHECK_CLOCK_SLEW_TT := 20
VIEW_CHECK_CLOCK_SLEW_FF := 15
VIEW_CHECK_DATA_SLEW := 20
VIEW_CHECK_OPTIMISTIC := 3
VIEW_CHECK_PESSIMISTIC := 15
VIEW_CHECK_CLOCK_PINS := dsp_clk
VIEW_CHECK_SUPPLY_PINS := VDD VSS           # declared as signal inputs in the views
# Ports against the clock of their interface, first match
VIEW_CHECK_PORT_CLOCKS := fab_clk {ahb_* scan_in[19] scan_out[19] fab_rst_n} dsp_clk *
# The resets are bounded by set_max_delay -ignore_clock_latency alone, in
# shift also through the lanes' dsp_rst_n pins (test_mode passes the ports
# to the registers). A Liberty arc counts from the clock at the pin, so no
# arc can carry such a bound: these pins are held to their bound in the
# flat session and not compared.
VIEW_CHECK_BOUNDED_PORTS := dsp_rst_n fab_rst_n
VIEW_CHECK_BOUNDED_LANE_PINS_SHIFT := u_lane*/dsp_rst_n

# The shell's mode and corner pick the views and the ramp.
view_check_names = \
  case $$corner in \
    ss) libs="$(call own_libs,SS)"; spef="$(call flat_spef,SS)"; ramp=$(VIEW_CHECK_CLOCK_SLEW_SS);; \
    tt) libs="$(call own_libs,TT)"; spef="$(call flat_spef,TT)"; ramp=$(VIEW_CHECK_CLOCK_SLEW_TT);; \
    ff) libs="$(call own_libs,FF)"; spef="$(call flat_spef,FF)"; ramp=$(VIEW_CHECK_CLOCK_SLEW_FF);; esac; \
  case $$mode in func) suffix=; bounded_lane=;; \
    shift) suffix=_shift; bounded_lane='$(VIEW_CHECK_BOUNDED_LANE_PINS_SHIFT)';; esac; \
  lane=$(OWN_BUILD)/$(LANE_LEVEL)/views/handoff/vce_lane$${suffix}_$$corner.lib; \
  top=$(OWN_BUILD)/$(TOP_LEVEL)/views/handoff/vce_top$${suffix}_$$corner.lib; \
  $(if $(LANE_VIEW_OVERRIDE),lane=$(LANE_VIEW_OVERRIDE);) \
  name=$${mode}_$$corner; dir=$(VIEW_CHECK_DIR); sdc=$(CURDIR)/constraints/vce_top.$$mode.sdc

# The flat session writes the characterisation SDC and the lane pins' table,
# then the lanes' session reads that SDC, while the top's views are timed
# beside them.
view_check_sessions = \
  $(view_check_names); \
  ports="MODE=$$mode CORNER=$$corner OUT_DIR=$$dir TOP=vce_top SDC=$$sdc SUPPLY_PINS='$(VIEW_CHECK_SUPPLY_PINS)' \
    CLOCK_SLEW=$$ramp DATA_SLEW=$(VIEW_CHECK_DATA_SLEW) PORT_CLOCKS='$(VIEW_CHECK_PORT_CLOCKS)'"; \
  { eval "$$ports SIDE=flat LIBS='$$libs' NETLISTS='$(FLAT_NETLISTS)' BLOCK_INSTANCES='$(FLAT_BLOCKS)' SPEF='$$spef' \
      BLOCK_CLOCK_PINS='$(VIEW_CHECK_CLOCK_PINS)' BLOCK_PIN_SLACKS=$$dir/$${name}_flat_pins.txt" \
      timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/view_check_ports.tcl > $$dir/$${name}_ports_flat.log 2>&1; \
    echo $$? > $$dir/$${name}_ports_flat.rc; \
    MODE=$$mode CORNER=$$corner OUT_DIR=$$dir TOP=vce_top NETLIST=$(call flat_netlist_$(FLAT_FROM),$(TOP_LEVEL)) \
      LIBS="$$libs" BLOCK_VIEW=$$lane BLOCK_VIEW_EARLY=$${lane%.lib}_early.lib \
      SPEF="$(call flat_spef_$(FLAT_FROM),$(TOP_LEVEL),$$(echo $$corner | tr a-z A-Z))" \
      SDC=$$sdc CHARACTERISATION_SDC=$$dir/$${name}_flat.sdc BLOCK_INSTANCES="$(FLAT_BLOCKS)" \
      BLOCK_CLOCK_PINS="$(VIEW_CHECK_CLOCK_PINS)" BLOCK_SUPPLY_PINS="$(VIEW_CHECK_SUPPLY_PINS)" \
      TABLE=$$dir/$${name}_lanes.txt timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/view_check_lanes.tcl \
      > $$dir/$${name}_lanes.log 2>&1; \
    echo $$? > $$dir/$${name}_lanes.rc; } & \
  eval "$$ports SIDE=view LIBS='$$libs' TOP_VIEW=$$top TOP_VIEW_EARLY=$${top%.lib}_early.lib" \
    timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/view_check_ports.tcl > $$dir/$${name}_ports_view.log 2>&1; \
  echo $$? > $$dir/$${name}_ports_view.rc; \
  wait

# The modes and corners run VIEW_CHECK_JOBS at a time, each in two sessions
# of OWN_THREADS. A session counts only with exit 0 and its closing line.
VIEW_CHECK_JOBS := 3

view-check:
	@mkdir -p $(VIEW_CHECK_DIR)
	@rm -f $(VIEW_CHECK_DIR)/*.rc; running=0; \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do \
	  ( $(view_check_sessions) ) & \
	  running=$$((running + 1)); \
	  if [ $$running -ge $(VIEW_CHECK_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	done; done; \
	wait
	@worst=0; : > $(VIEW_CHECK_DIR)/summary.txt; \
	for mode in $(VIEW_CHECK_MODES); do for corner in $(VIEW_CHECK_CORNERS); do \
	  $(view_check_names); \
	  failed=0; \
	  for session in lanes:LANE.VIEWS.DONE ports_view:PORT.TIMING.DONE ports_flat:PORT.TIMING.DONE; do \
	    log=$$dir/$${name}_$${session%%:*}; \
	    if ! { [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && grep -q "^$${session#*:}$$" $$log.log; }; then \
	      echo "ERROR: $$name $${session%%:*} session (exit $$(cat $$log.rc 2>/dev/null)): $$(grep -m1 '^ERROR' $$log.log)"; failed=1; fi; \
	  done; \
	  python3 scripts/view_check.py --kind lane --label "$$mode $$corner lane views" --flat $$dir/$${name}_flat_pins.txt \
	    --view $$dir/$${name}_lanes.txt --optimistic $(VIEW_CHECK_OPTIMISTIC) --pessimistic $(VIEW_CHECK_PESSIMISTIC) \
	    --bounded "$$bounded_lane" --errors $$dir/$${name}_lane_errors.txt | tee -a $(VIEW_CHECK_DIR)/summary.txt || failed=1; \
	  python3 scripts/view_check.py --kind top --label "$$mode $$corner top view" --flat $$dir/$${name}_flat_derated.txt \
	    --view $$dir/$${name}_view_underated.txt --other $$dir/$${name}_view_derated.txt \
	    --optimistic $(VIEW_CHECK_OPTIMISTIC) --pessimistic $(VIEW_CHECK_PESSIMISTIC) \
	    --bounded '$(VIEW_CHECK_BOUNDED_PORTS)' --errors $$dir/$${name}_top_errors.txt | tee -a $(VIEW_CHECK_DIR)/summary.txt || failed=1; \
	  if ! cmp -s $$dir/$${name}_flat.sdc $$dir/$${name}_view.sdc; then \
	    echo "ERROR: $$name the two port sessions read different constraints"; failed=1; fi; \
	  if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; worst=1; fi; \
	  echo "$$mode $$corner  VIEW CHECK $$verdict: lane $$(basename $$lane), top $$(basename $$top), clock ramp $$ramp ps" \
	    | tee -a $(VIEW_CHECK_DIR)/summary.txt; \
	done; done; \
	if [ $$worst -eq 0 ]; then echo "VIEW CHECK PASS"; else echo "VIEW CHECK FAIL"; fi | tee -a $(VIEW_CHECK_DIR)/summary.txt; \
	exit $$worst

# The flat timing and the top's clock report must give the same clock arrival
# at every spot pin, mode and corner. Run both first.
flat-clock-agreement:
	@worst=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  timing=$(OWN_DIR)/flat/$${mode}_$$corner.log; clock=$(OWN_DIR)/$(TOP_LEVEL)/clock/$${mode}_$$corner.log; \
	  grep '^clock arrival' $$timing > $(OWN_DIR)/flat/$${mode}_$${corner}_arrival.txt 2>/dev/null; \
	  count=$$(grep -c '^clock arrival' $$timing 2>/dev/null); \
	  if [ "$$count" != "$(words $(FLAT_SPOT_PINS))" ]; then \
	    echo "$$mode $$corner  FAIL: $$timing has $${count:-no} of $(words $(FLAT_SPOT_PINS)) arrivals"; worst=1; \
	  elif ! grep '^clock arrival' $$clock 2>/dev/null | diff $(OWN_DIR)/flat/$${mode}_$${corner}_arrival.txt - > /dev/null; then \
	    echo "$$mode $$corner  FAIL: $$clock differs"; worst=1; \
	  else echo "$$mode $$corner  same arrival at $$count pins"; fi; \
	done; done; \
	if [ $$worst -eq 0 ]; then echo "FLAT CLOCK AGREEMENT PASS"; else echo "FLAT CLOCK AGREEMENT FAIL"; fi; \
	exit $$worst

own-checks: reset-xcheck scan-sim slvt clock-report

# SELF TEST
# Each check must refuse a bad input: a lost reset, too many SLVT cells, a
# clock slew over the SDC's limit, a cut chain, a read and
# write of one kernel macro word at one edge and a top whose lane channel is
# too wide. The cut must fail its own chain alone, so the other chains must pass.
own-checks-selftest: $(TOP_NETLIST) $(LANE_NETLIST) flat-timing-selftest
	@mkdir -p $(OWN_DIR)/selftest
	sed '/^      tbl_valid  <= 1.b0;$$/d' rtl/top/vce_table_port.sv > $(OWN_DIR)/selftest/vce_table_port.sv
	! cmp -s rtl/top/vce_table_port.sv $(OWN_DIR)/selftest/vce_table_port.sv
	python3 scripts/reset_xcheck.py --out $(OWN_DIR)/selftest/reset \
	  --replace rtl/top/vce_table_port.sv=$(OWN_DIR)/selftest/vce_table_port.sv > $(OWN_DIR)/selftest/reset.log 2>&1; test $$? -ne 0
	grep -q '^XCHECK UNKNOWN' $(OWN_DIR)/selftest/reset.log
	DB=$(LANE_DB) SLVT_LIMIT_PCT=5 $(OWN_OPENROAD) scripts/slvt_share.tcl > $(OWN_DIR)/selftest/slvt.log 2>&1; test $$? -ne 0
	grep -q '^SLVT SHARE FAIL' $(OWN_DIR)/selftest/slvt.log
	{ cat $(CURDIR)/constraints/vce_lane.func.sdc; cat tests/cases/own_checks/clock_slew.sdc; } > $(OWN_DIR)/selftest/clock_slew.sdc
	DB=$(LANE_DB) PLATFORM_DIR=$(PLATFORM_DIR) MODE=func CORNER=tt SDC=$(OWN_DIR)/selftest/clock_slew.sdc \
	  LIBS="$(call own_libs,TT)" $(OWN_OPENROAD) scripts/clock_tree_report.tcl > $(OWN_DIR)/selftest/clock.log 2>&1; \
	  test $$? -ne 0
	grep -qE '^clock slew: .* FAIL$$' $(OWN_DIR)/selftest/clock.log
	python3 scripts/scan_shift_sim.py --netlist $(LANE_NETLIST) --top vce_lane --liberty $(LIB_SS) \
	  --clock dsp_clk --chains 4 --fault tests/cases/own_checks/scan_cut.fault --out $(OWN_DIR)/selftest/scan_cut \
	  > $(OWN_DIR)/selftest/scan_cut.log 2>&1; test $$? -ne 0
	grep -qE '^FAIL: chain 2: .* bits wrong' $(OWN_DIR)/selftest/scan_cut.log
	test $$(grep -cE '^chain  [013] .* PASS$$' $(OWN_DIR)/selftest/scan_cut.log) -eq 3
	iverilog -g2012 -o $(OWN_DIR)/selftest/macro_collision sim/vce_bench_pkg.sv sim/fakeregfile_64x64.v \
	  tests/cases/own_checks/macro_collision_tb.sv
	vvp -n $(OWN_DIR)/selftest/macro_collision > $(OWN_DIR)/selftest/macro_collision.log 2>&1; test $$? -ne 0
	grep -q 'read and write of word 9 at one edge' $(OWN_DIR)/selftest/macro_collision.log
	@test -n "$(TOP_DB)" || { echo "ERROR: no database in build/vce_top"; exit 1; }
	@mkdir -p $(OWN_DIR)/selftest/lane_moved
	DB=$(TOP_DB) OUT=$(OWN_DIR)/selftest/lane_moved/8_final.odb $(OWN_OPENROAD) tests/cases/own_checks/lane_moved.tcl \
	  > $(OWN_DIR)/selftest/lane_moved.log 2>&1
	python3 scripts/check_floorplan.py --level vce_top --build $(OWN_DIR)/selftest/lane_moved \
	  --odb 8_final.odb >> $(OWN_DIR)/selftest/lane_moved.log 2>&1; test $$? -ne 0
	grep -q '^FAIL channel between u_lane1 and u_lane2 is 15.152 um, over 12.0 um$$' $(OWN_DIR)/selftest/lane_moved.log
	@echo "OWN CHECKS SELFTEST PASS: every check refused its bad input"

# The flat timing must refuse a missing file, a lane instance without its SPEF,
# and a lane SPEF that holds only one of the lane's nets.
FLAT_SELFTEST = MODE=func CORNER=ss OUT_DIR=$(OWN_DIR)/selftest/flat TOP=vce_top NETLISTS="$(FLAT_NETLISTS)" \
  BLOCK_INSTANCES="$(FLAT_BLOCKS)" SDC=$(CURDIR)/constraints/vce_top.func.sdc LIBS="$(call own_libs,SS)" \
  timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/flat_timing.tcl
FLAT_SELFTEST_LOG = $(OWN_DIR)/selftest/flat

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST_LOG)
	SPEF="$(OWN_DIR)/selftest/none.spef $(filter u_lane%,$(call flat_spef,SS))" \
	  $(FLAT_SELFTEST) > $(FLAT_SELFTEST_LOG)/missing_file.log 2>&1; test $$? -ne 0
	grep -q '^ERROR: missing file .*/none.spef$$' $(FLAT_SELFTEST_LOG)/missing_file.log
	SPEF="$(filter-out u_lane2=%,$(call flat_spef,SS))" \
	  $(FLAT_SELFTEST) > $(FLAT_SELFTEST_LOG)/lane_spef_missing.log 2>&1; test $$? -ne 0
	grep -q '^ERROR: no SPEF given for u_lane2$$' $(FLAT_SELFTEST_LOG)/lane_spef_missing.log
	SPEF="$(filter-out u_lane2=%,$(call flat_spef,SS)) u_lane2=$(CURDIR)/tests/cases/own_checks/flat_lane_one_net.spef" \
	  $(FLAT_SELFTEST) > $(FLAT_SELFTEST_LOG)/lane_one_net.log 2>&1; test $$? -ne 0
	grep -qE '^ERROR: [0-9]+ loaded nets without parasitics by level \(u_lane2 [0-9]+\)' \
	  $(FLAT_SELFTEST_LOG)/lane_one_net.log
	@echo "FLAT TIMING SELFTEST PASS: a missing file, a missing lane SPEF and a lane SPEF of one net failed"
	$(MAKE) --no-print-directory view-check-selftest

# The view check must refuse a lane view written at an ideal clock edge (as
# release 1.0 wrote them, one table for late and early), a missing view, a
# flat table that lacks a pin, a bounded pin past its bound, a bounded pin
# that names nothing and an SDC case on pins with no port.
VIEW_SELFTEST_DIR = $(OWN_DIR)/selftest/view_check
VIEW_SELFTEST_LIB = $(VIEW_SELFTEST_DIR)/ideal/vce_lane_ss.lib

view-check-selftest:
	@mkdir -p $(VIEW_SELFTEST_DIR)/ideal
	$(MAKE) --no-print-directory LEVEL=vce_lane CORNERS=ss OUT=$(VIEW_SELFTEST_LIB) \
	  SCRIPT=$(CURDIR)/tests/cases/own_checks/ideal_view.tcl run > $(VIEW_SELFTEST_DIR)/ideal_view.log 2>&1
	cp $(VIEW_SELFTEST_LIB) $(VIEW_SELFTEST_DIR)/ideal/vce_lane_ss_early.lib
	MODE=func CORNER=ss OUT_DIR=$(VIEW_SELFTEST_DIR) TOP=vce_top NETLIST=$(call flat_netlist_$(FLAT_FROM),vce_top) \
	  LIBS="$(call own_libs,SS)" BLOCK_VIEW=$(VIEW_SELFTEST_DIR)/none.lib SPEF=$(call flat_spef_$(FLAT_FROM),vce_top,SS) \
	  SDC=$(CURDIR)/constraints/vce_top.func.sdc BLOCK_INSTANCES="$(FLAT_BLOCKS)" BLOCK_CLOCK_PINS="$(VIEW_CHECK_CLOCK_PINS)" \
	  BLOCK_SUPPLY_PINS="$(VIEW_CHECK_SUPPLY_PINS)" TABLE=$(VIEW_SELFTEST_DIR)/none.txt \
	  $(OWN_STA) scripts/view_check_lanes.tcl > $(VIEW_SELFTEST_DIR)/missing_view.log 2>&1; test $$? -ne 0
	grep -q '^ERROR: missing file .*/none.lib$$' $(VIEW_SELFTEST_DIR)/missing_view.log
	$(MAKE) --no-print-directory view-check VIEW_CHECK_MODES=func VIEW_CHECK_CORNERS=ss VIEW_CHECK_DIR=$(VIEW_SELFTEST_DIR) \
	  LANE_VIEW_OVERRIDE=$(VIEW_SELFTEST_LIB) > $(VIEW_SELFTEST_DIR)/ideal_edge.log 2>&1; test $$? -ne 0
	grep -qE '^FAIL: func ss lane views: .* view (optimistic|pessimistic) by [0-9.]+ ps$$' $(VIEW_SELFTEST_DIR)/ideal_edge.log
	grep -q '^VIEW CHECK FAIL$$' $(VIEW_SELFTEST_DIR)/ideal_edge.log
	sed '2d' $(VIEW_SELFTEST_DIR)/func_ss_flat_pins.txt > $(VIEW_SELFTEST_DIR)/pin_lost.txt
	python3 scripts/view_check.py --kind lane --label "pin lost" --flat $(VIEW_SELFTEST_DIR)/pin_lost.txt \
	  --view $(VIEW_SELFTEST_DIR)/func_ss_lanes.txt --errors $(VIEW_SELFTEST_DIR)/pin_lost_errors.txt \
	  > $(VIEW_SELFTEST_DIR)/pin_lost.log 2>&1; test $$? -ne 0
	grep -q '^FAIL: pin lost: .* is in the view session only$$' $(VIEW_SELFTEST_DIR)/pin_lost.log
	awk '$$1 == "dsp_rst_n" { $$3 = -5.0 } { print }' $(VIEW_SELFTEST_DIR)/func_ss_flat_derated.txt \
	  > $(VIEW_SELFTEST_DIR)/bound_missed.txt
	python3 scripts/view_check.py --kind top --label "bound missed" --flat $(VIEW_SELFTEST_DIR)/bound_missed.txt \
	  --view $(VIEW_SELFTEST_DIR)/func_ss_view_underated.txt --bounded '$(VIEW_CHECK_BOUNDED_PORTS) no_such_reset' \
	  --errors $(VIEW_SELFTEST_DIR)/bound_missed_errors.txt > $(VIEW_SELFTEST_DIR)/bound_missed.log 2>&1; test $$? -ne 0
	grep -q '^FAIL: bound missed: dsp_rst_n: bounded pin misses its bound by 5.0 ps in the flat session$$' \
	  $(VIEW_SELFTEST_DIR)/bound_missed.log
	grep -q '^FAIL: bound missed: bounded pin no_such_reset matches no pin$$' $(VIEW_SELFTEST_DIR)/bound_missed.log
	MODE=shift CORNER=ss SIDE=view OUT_DIR=$(VIEW_SELFTEST_DIR) LIBS="$(call own_libs,SS)" \
	  SDC=$(CURDIR)/tests/cases/own_checks/view_case_pins.sdc $(OWN_STA) scripts/view_check_ports.tcl \
	  > $(VIEW_SELFTEST_DIR)/case_pins.log 2>&1; test $$? -ne 0
	grep -q "^ERROR: no port in 'set_case_analysis 1 .held_pins' of " $(VIEW_SELFTEST_DIR)/case_pins.log
	@echo "VIEW CHECK SELFTEST PASS: an ideal-edge lane view, a missing view, a lost pin, a missed bound, an unmatched bounded pin and a case on pins alone failed"
