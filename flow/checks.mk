# OWN CHECKS
# The clock report exits 3 where the tree is not built, so that ideal clocks
# never read as a pass.

OWN_THREADS := 3
OWN_DIR = $(CURDIR)/build/own_checks
OWN_LEVEL_DIR = $(OWN_DIR)/$(LEVEL)
OWN_OPENROAD = openroad -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_STA = sta -threads $(OWN_THREADS) -no_init -no_splash -exit
OWN_TIMEOUT := 3600

# The latest database of a level, from placement on, and its extracted SPEF if any
OWN_STAGES := 8_final 7_eco 7_route 6_cts 5_place
latest_db = $(firstword $(wildcard $(foreach stage,$(OWN_STAGES),$(CURDIR)/build/$(1)/$(stage).odb)))
latest_spef = $(wildcard $(basename $(call latest_db,$(1))).spef)
OWN_DB = $(call latest_db,$(LEVEL))
LANE_DB = $(call latest_db,vce_lane)

# Liberty by corner. The macros have one view for all corners, and the lane
# has none here: the flat sessions read its netlist instead.
OWN_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
own_libs = $(LIB_$(1)) $(OWN_MACRO_LIBS)

# NETLISTS
# A level's final.v once it exists, else one written from its latest database.
level_netlist = $(or $(wildcard $(CURDIR)/build/$(1)/final.v),$(OWN_DIR)/netlist/$(1).v)
TOP_NETLIST = $(call level_netlist,vce_top)
LANE_NETLIST = $(call level_netlist,vce_lane)

$(OWN_DIR)/netlist/%.v: own-force
	@mkdir -p $(OWN_DIR)/netlist
	@test -n "$(call latest_db,$*)" || { echo "ERROR: no database in build/$*"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(call latest_db,$*) $@ > $(OWN_DIR)/netlist/$*.tcl
	$(OWN_OPENROAD) $(OWN_DIR)/netlist/$*.tcl > $(OWN_DIR)/netlist/$*.log 2>&1 || { cat $(OWN_DIR)/netlist/$*.log; exit 1; }
	@echo "$@ from $(call latest_db,$*)"

.PHONY: own-force scan-sim reset-xcheck slvt clock-report flat-timing own-checks own-checks-selftest
own-force:

# SCAN SHIFT
SCAN_NETLISTS_vce_lane = $(LANE_NETLIST)
SCAN_NETLISTS_vce_top = $(TOP_NETLIST) $(LANE_NETLIST)
SCAN_CLOCKS_vce_lane = dsp_clk
SCAN_CLOCKS_vce_top = dsp_clk fab_clk
SCAN_CHAIN_COUNT_vce_lane = 4
SCAN_CHAIN_COUNT_vce_top = 20

scan-sim: $(SCAN_NETLISTS_$(LEVEL))
	@mkdir -p $(OWN_LEVEL_DIR)
	python3 scripts/scan_shift_sim.py $(addprefix --netlist ,$(SCAN_NETLISTS_$(LEVEL))) --top $(TOP) \
	  --liberty $(LIB_SS) $(addprefix --clock ,$(SCAN_CLOCKS_$(LEVEL))) --chains $(SCAN_CHAIN_COUNT_$(LEVEL)) \
	  --timeout $(OWN_TIMEOUT) --out $(OWN_LEVEL_DIR)/scan_sim $(if $(SCAN_FAULT),--fault $(SCAN_FAULT)) \
	  2>&1 | tee $(OWN_LEVEL_DIR)/scan_sim.log

# RESET X CHECK
reset-xcheck:
	@mkdir -p $(OWN_DIR)/vce_top
	python3 scripts/reset_xcheck.py --out $(OWN_DIR)/vce_top/reset_xcheck $(addprefix --replace ,$(RESET_REPLACE)) \
	  2>&1 | tee $(OWN_DIR)/vce_top/reset_xcheck.log

# SLVT SHARE
slvt:
	@mkdir -p $(OWN_LEVEL_DIR)
	DB=$(OWN_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(OWN_LEVEL_DIR)/slvt.log

# CLOCK TREE
# The lane is read from its database. The top is read flat: its netlist and the
# lane's under each instance, with SPEF where given (CLOCK_SPEF, as
# FILE or INSTANCE=FILE entries), so that the lanes' sinks count from the top's port.
CLOCK_MODES := func shift
CLOCK_CORNERS := ss tt ff
CLOCK_SPEF_vce_lane = $(call latest_spef,vce_lane)
CLOCK_SPEF_vce_top = $(call latest_spef,vce_top) \
  $(if $(call latest_spef,vce_lane),$(foreach n,0 1 2 3,u_lane$(n)=$(call latest_spef,vce_lane)))
CLOCK_SPEF = $(CLOCK_SPEF_$(LEVEL))
CLOCK_SOURCE_vce_lane = DB=$(LANE_DB) PLATFORM_DIR=$(PLATFORM_DIR)
CLOCK_SOURCE_vce_top = NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" TOP=vce_top
CLOCK_TOOL_vce_lane = $(OWN_OPENROAD)
CLOCK_TOOL_vce_top = $(OWN_STA)
CLOCK_INPUTS_vce_top = $(TOP_NETLIST) $(LANE_NETLIST)

clock-report: $(CLOCK_INPUTS_$(LEVEL))
	@mkdir -p $(OWN_LEVEL_DIR)/clock
	@worst=0; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  case $$corner in ss) libs="$(call own_libs,SS)";; tt) libs="$(call own_libs,TT)";; ff) libs="$(call own_libs,FF)";; esac; \
	  case $$mode in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; esac; \
	  log=$(OWN_LEVEL_DIR)/clock/$${mode}_$$corner.log; \
	  $(CLOCK_SOURCE_$(LEVEL)) SPEF="$(CLOCK_SPEF)" MODE=$$mode CORNER=$$corner SDC=$$sdc LIBS="$$libs" \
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
# Needs the routed SPEF of both levels; FLAT_ALLOW_NO_SPEF=1 runs without wires for a dry run.
FLAT_SPEF_TOP = $(CURDIR)/build/vce_top/8_final.spef
FLAT_SPEF_LANE = $(CURDIR)/build/vce_lane/8_final.spef
FLAT_SPEF = $(FLAT_SPEF_TOP) $(foreach n,0 1 2 3,u_lane$(n)=$(FLAT_SPEF_LANE))
FLAT_ALLOW_NO_SPEF =

flat-timing: $(TOP_NETLIST) $(LANE_NETLIST)
	@mkdir -p $(OWN_DIR)/flat
	@worst=0; \
	for mode in func shift; do \
	  case $$mode in func) sdc=$(CURDIR)/constraints/vce_top.func.sdc;; shift) sdc=$(CURDIR)/constraints/vce_top.shift.sdc;; esac; \
	  MODE=$$mode OUT_DIR=$(OWN_DIR)/flat TOP=vce_top NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" \
	    BLOCK_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3" SDC=$$sdc \
	    LIBS_SS="$(call own_libs,SS)" LIBS_FF="$(call own_libs,FF)" \
	    SPEF_SS="$(if $(FLAT_ALLOW_NO_SPEF),,$(FLAT_SPEF))" SPEF_FF="$(if $(FLAT_ALLOW_NO_SPEF),,$(FLAT_SPEF))" \
	    ALLOW_NO_SPEF=$(if $(FLAT_ALLOW_NO_SPEF),1,0) \
	    timeout $(OWN_TIMEOUT) $(OWN_STA) scripts/flat_timing.tcl > $(OWN_DIR)/flat/$$mode.log 2>&1; rc=$$?; \
	  grep -E '^(func|shift) |^ERROR|^FLAT TIMING|^no parasitics' $(OWN_DIR)/flat/$$mode.log; \
	  grep -qE '^FLAT TIMING (PASS|FAIL|NO-SPEF)' $(OWN_DIR)/flat/$$mode.log || { echo "FLAT TIMING FAIL (exit $$rc, no verdict)"; rc=1; }; \
	  [ $$rc -eq 0 ] || worst=1; \
	done; \
	exit $$worst

own-checks: reset-xcheck scan-sim slvt clock-report

# SELF TEST
# Each check must refuse a bad input: a lost reset, too many SLVT cells, a
# clock slew over the SDC's limit, a missing SPEF, a cut chain and a read and
# write of one kernel macro word at one edge. The cut
# must fail its own chain alone, so the other chains must pass.
own-checks-selftest: $(TOP_NETLIST) $(LANE_NETLIST)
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
	MODE=func OUT_DIR=$(OWN_DIR)/selftest/flat TOP=vce_top NETLISTS="$(TOP_NETLIST) $(LANE_NETLIST)" \
	  BLOCK_INSTANCES="u_lane0 u_lane1 u_lane2 u_lane3" SDC=constraints/vce_top.func.sdc \
	  LIBS_SS="$(call own_libs,SS)" LIBS_FF="$(call own_libs,FF)" SPEF_SS=$(OWN_DIR)/selftest/none.spef \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN_DIR)/selftest/flat.log 2>&1; test $$? -ne 0
	grep -q '^ERROR: missing file' $(OWN_DIR)/selftest/flat.log
	python3 scripts/scan_shift_sim.py --netlist $(LANE_NETLIST) --top vce_lane --liberty $(LIB_SS) \
	  --clock dsp_clk --chains 4 --fault tests/cases/own_checks/scan_cut.fault --out $(OWN_DIR)/selftest/scan_cut \
	  > $(OWN_DIR)/selftest/scan_cut.log 2>&1; test $$? -ne 0
	grep -qE '^FAIL: chain 2: .* bits wrong' $(OWN_DIR)/selftest/scan_cut.log
	test $$(grep -cE '^chain  [013] .* PASS$$' $(OWN_DIR)/selftest/scan_cut.log) -eq 3
	iverilog -g2012 -o $(OWN_DIR)/selftest/macro_collision sim/vce_bench_pkg.sv sim/fakeregfile_64x64.v \
	  tests/cases/own_checks/macro_collision_tb.sv
	vvp -n $(OWN_DIR)/selftest/macro_collision > $(OWN_DIR)/selftest/macro_collision.log 2>&1; test $$? -ne 0
	grep -q 'read and write of word 9 at one edge' $(OWN_DIR)/selftest/macro_collision.log
	@echo "OWN CHECKS SELFTEST PASS: every check refused its bad input"
