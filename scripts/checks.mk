# Project checks beyond sign-off

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
LAYOUT_DIR ?= build/layout
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# Inputs from the build
CHECK_RTL ?= $(sort $(wildcard rtl/*.sv))
CHECK_MODELS ?= $(sort $(wildcard tb/models/*.v))
CELL_VERILOG ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_eco.v) $(LAYOUT_DIR)/3_place.v)
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/1_floorplan.def
FINAL_DEF ?= $(LAYOUT_DIR)/6_eco.def
FINAL_SPEF ?= $(LAYOUT_DIR)/6_eco.spef
CHECK_SDC ?= constraints/dgr_func.sdc
CHECK_LANES ?= $(if $(LANES),$(LANES),8)

# Targets of the specification
# The compact derivative starts at 62 % in its own outline.
UTIL_TARGET_PCT ?= 56
UTIL_TOLERANCE_PCT := 1
VT_SLVT_MAX_PCT := 35
PORT_SKEW_LIMIT_PCT := 5

# Hold cell bars of release 1.6
HOLD_BARS := --between-clock-gates 60 --scan-between-groups 60 --total 650

CHECK_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CHECK_THREADS) GRADE_SETTINGS=$(GRADE_SETTINGS)
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --liberty $(LIBS) --first-stage 'first_stage' \
  --simulator '$(NETLIST_SIM)' --kit-models $(CELL_VERILOG) --kit-vt R --models $(CHECK_MODELS)

.PHONY: checks check-scan check-xcheck check-utilization check-utilization-start check-utilization-final check-vt-mix check-clocks check-lane-loops \
  check-hold-classes check-clock-structure check-clock-structure-bad spare-report checks-selftest

checks: check-scan check-xcheck check-utilization check-vt-mix check-clocks check-lane-loops check-hold-classes \
  check-clock-structure check-clock-structure-bad spare-report

# Run a check with its output on screen and in a log, and keep its exit status
define logged
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); echo $$? > $(CHECKS_DIR)/$(1).status; } 2>&1 | tee $(CHECKS_DIR)/$(1).log
	@exit $$(cat $(CHECKS_DIR)/$(1).status)
endef

check-scan:
	$(call logged,scan,$(SCAN_SIM) --netlist $(SCAN_NETLIST) --chains 8 --work $(CHECKS_DIR)/scan)

# The simulator takes the threads of this include, not of the build.
check-scan check-xcheck checks-selftest: THREADS = $(CHECK_THREADS)

check-xcheck:
	$(call logged,xcheck,$(SIM) $(CHECK_RTL) $(CHECK_MODELS) scripts/reset_xcheck.sv)
	@tail -1 $(CHECKS_DIR)/xcheck.log | grep -q '^XCHECK PASS' || { echo "xcheck: no pass line"; exit 1; }

check-utilization: check-utilization-start check-utilization-final

check-utilization-start:
	$(call logged,utilization_start,$(CHECK_ENV) UTIL_DEF=$(FLOORPLAN_DEF) UTIL_STAGE=start \
	  UTIL_TARGET_PCT=$(UTIL_TARGET_PCT) UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) \
	  $(OPENROAD) -no_init -exit scripts/utilization.tcl)

check-utilization-final:
	$(call logged,utilization_final,$(CHECK_ENV) UTIL_DEF=$(FINAL_DEF) UTIL_STAGE=final \
	  $(OPENROAD) -no_init -exit scripts/utilization.tcl)

# The Vt mix is read from the last layout that exists
VT_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(LAYOUT_DIR)/3_place.def)

check-vt-mix:
	$(call logged,vt_mix,$(CHECK_ENV) VT_DEF=$(VT_DEF) VT_SLVT_MAX_PCT=$(VT_SLVT_MAX_PCT) \
	  $(OPENROAD) -no_init -exit scripts/vt_mix.tcl)

TIMING_ENV = $(CHECK_ENV) TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(FINAL_SPEF) TIMING_SDC=$(CHECK_SDC)

check-clocks:
	$(call logged,clocks_ss,$(TIMING_ENV) TIMING_CORNER=SS PORT_SKEW_LIMIT_PCT=$(PORT_SKEW_LIMIT_PCT) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)
	$(call logged,clocks_ff,$(TIMING_ENV) TIMING_CORNER=FF PORT_SKEW_LIMIT_PCT=$(PORT_SKEW_LIMIT_PCT) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl)

check-lane-loops:
	$(call logged,lane_loops,$(TIMING_ENV) LANES=$(CHECK_LANES) $(OPENROAD) -no_init -exit scripts/lane_loops.tcl)

# Hold cells by class on the routed block, from a fresh report
check-hold-classes: report-hold-classes
	$(call logged,hold_classes,$(PYTHON) scripts/check_hold_classes.py --report $(REPORTS_DIR)/hold_classes.log $(HOLD_BARS) \
	  --pending tb/pending --name $(NAME))

# Clock structure of the tree stage
# The tree stage ends with this check. Here it runs again on the saved stage, and on two copies
# broken on purpose, a region driver moved by one site and a bank register hung below the control
# region's driver, each of which must fail.
CLOCK_CHECK = $(CHECK_ENV) LAYOUT_DIR=$(LAYOUT_DIR) $(ROUTER) -exit scripts/check_clock_structure.tcl

check-clock-structure:
	$(call logged,clock_structure,$(CLOCK_CHECK))

check-clock-structure-bad:
	$(call expect_failure,clock_structure_moved,CLOCK_FAULT=moved $(CLOCK_CHECK),moved or resized after wiring)
	$(call expect_failure,clock_structure_region,CLOCK_FAULT=region $(CLOCK_CHECK),hangs below clk_trunk_driver_control)

# Spare cells of every stage
# The report counts the spares of each stage's DEF by type and region and fails where a spare of
# the placed block is missing, moved, resized or rewired in a later stage, or ends a scan chain.
SPARE_DIR ?= $(dir $(CHECKS_DIR))spares
SPARE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL SRAM,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) fakeram_256x64.lef)
SPARE_REPORT = $(PYTHON) scripts/spare_report.py $(addprefix --lef ,$(SPARE_LEFS))

spare-report:
ifeq ($(SPARES),0)
	@echo "spare-report: FAIL, $(LAYOUT_DIR) was built with SPARES=0 and holds no spares"; exit 1
else
	$(call logged,spares,$(SPARE_REPORT) --layout $(LAYOUT_DIR) --out $(SPARE_DIR))
endif

# Self test
# Each check runs on a small bad input from tests/cases and must fail with the expected
# message. The small good scan netlist must pass, so that a broken simulation shows. The hold
# cell check reads small reports that the recipe writes, one under the bars that must pass.
SELFTEST_DIR = $(CHECKS_DIR)/selftest
SMALL_TIMING = $(CHECK_ENV) TIMING_DEF=tests/cases/timing_small.def TIMING_SPEF=
SMALL_SRAM_TIMING = $(CHECK_ENV) TIMING_DEF=tests/cases/sram_small.def TIMING_SPEF= TIMING_CORNER=FF \
  SRAM_INSTANCES=u_engine.u_kernel.u_memory.u_memory

define expect_failure
	@echo "selftest: $(1)"
	@mkdir -p $(SELFTEST_DIR)
	@if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed but must fail, see $(SELFTEST_DIR)/$(1).log"; exit 1; fi
	@grep -q '$(3)' $(SELFTEST_DIR)/$(1).log || { \
	  echo "selftest: $(1) failed for another reason, see $(SELFTEST_DIR)/$(1).log"; \
	  tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }
	@echo "selftest: $(1) fails as it must: $$(grep -m1 '$(3)' $(SELFTEST_DIR)/$(1).log)"
endef

checks-selftest:
	@echo "selftest: scan_small"
	@mkdir -p $(SELFTEST_DIR)
	@$(SCAN_SIM) --netlist tests/cases/scan_small.v --work $(SELFTEST_DIR)/scan_small \
	  > $(SELFTEST_DIR)/scan_small.log 2>&1 || { tail -5 $(SELFTEST_DIR)/scan_small.log; exit 1; }
	@echo "selftest: scan_small passes"
	$(call expect_failure,scan_sync_end,$(SCAN_SIM) --netlist tests/cases/scan_sync_end.v \
	  --work $(SELFTEST_DIR)/scan_sync_end,ends on synchroniser first stage)
	$(call expect_failure,scan_mixed_clocks,$(SCAN_SIM) --netlist tests/cases/scan_mixed_clocks.v \
	  --work $(SELFTEST_DIR)/scan_mixed_clocks,mixes clocks)
	$(call expect_failure,scan_orphan,$(SCAN_SIM) --netlist tests/cases/scan_orphan.v \
	  --work $(SELFTEST_DIR)/scan_orphan,are on no chain)
	$(call expect_failure,scan_stuck_enable,$(SCAN_SIM) --netlist tests/cases/scan_stuck_enable.v \
	  --work $(SELFTEST_DIR)/scan_stuck_enable,differ from the pattern)
	$(call expect_failure,scan_unknown_enable,$(SCAN_SIM) --netlist tests/cases/scan_unknown_enable.v \
	  --work $(SELFTEST_DIR)/scan_unknown_enable,are X or Z after their chain filled)
	$(call expect_failure,xcheck_unreset_valid,$(SIM) tests/cases/xcheck_unreset_valid.sv \
	  scripts/reset_xcheck.sv,res_valid is unknown)
	$(call expect_failure,utilization,$(CHECK_ENV) UTIL_DEF=tests/cases/timing_small.def UTIL_STAGE=start \
	  UTIL_TARGET_PCT=$(UTIL_TARGET_PCT) UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) \
	  $(OPENROAD) -no_init -exit scripts/utilization.tcl,utilization: FAIL)
	$(call expect_failure,vt_mix,$(CHECK_ENV) VT_DEF=tests/cases/vt_slvt_heavy.def \
	  VT_SLVT_MAX_PCT=$(VT_SLVT_MAX_PCT) $(OPENROAD) -no_init -exit scripts/vt_mix.tcl,vt_mix: FAIL)
	$(call expect_failure,clock_report,$(SMALL_TIMING) TIMING_SDC=tests/cases/timing_small.sdc \
	  TIMING_CORNER=SS PORT_SKEW_LIMIT_PCT=$(PORT_SKEW_LIMIT_PCT) \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl,port registers of clk are outside the limit)
	$(call expect_failure,lane_loops,$(SMALL_TIMING) TIMING_SDC=tests/cases/timing_small_30ps.sdc \
	  $(OPENROAD) -no_init -exit scripts/lane_loops.tcl,lanes miss timing)
	@echo "selftest: sram_small"
	@mkdir -p $(SELFTEST_DIR)
	@$(SMALL_SRAM_TIMING) TIMING_SDC=tests/cases/sram_small.sdc $(OPENROAD) -no_init -exit scripts/sram_report.tcl \
	  > $(SELFTEST_DIR)/sram_small.log 2>&1 || { tail -5 $(SELFTEST_DIR)/sram_small.log; exit 1; }
	@echo "selftest: sram_small passes"
	$(call expect_failure,sram_unclocked,$(SMALL_SRAM_TIMING) TIMING_SDC=tests/cases/sram_small_unclocked.sdc \
	  $(OPENROAD) -no_init -exit scripts/sram_report.tcl,clk does not reach the clk pin of)
	$(call expect_failure,sram_no_spef,$(SMALL_SRAM_TIMING) TIMING_SDC=tests/cases/sram_small.sdc \
	  TIMING_SPEF=$(SELFTEST_DIR)/missing.spef $(OPENROAD) -no_init -exit scripts/sram_report.tcl,TIMING_SPEF names no file)
	@echo "selftest: spares_kept"
	@$(SPARE_REPORT) --def 3_place=tests/cases/spares_place.def --def 4_cts=tests/cases/spares_place.def \
	  --out $(SELFTEST_DIR)/spares_kept > $(SELFTEST_DIR)/spares_kept.log 2>&1 \
	  || { tail -5 $(SELFTEST_DIR)/spares_kept.log; exit 1; }
	@echo "selftest: spares_kept passes"
	$(call expect_failure,spares_moved,$(SPARE_REPORT) --def 3_place=tests/cases/spares_place.def \
	  --def 4_cts=tests/cases/spares_moved_resized.def --out $(SELFTEST_DIR)/spares_moved,spare_lane01_nand2 moved in 4_cts)
	$(call expect_failure,spares_resized,$(SPARE_REPORT) --def 3_place=tests/cases/spares_place.def \
	  --def 4_cts=tests/cases/spares_moved_resized.def --out $(SELFTEST_DIR)/spares_resized,spare_lane01_inv resized in 4_cts)
	$(call expect_failure,spares_chain_end,$(SPARE_REPORT) --def 3_place=tests/cases/spares_chain_end.def \
	  --out $(SELFTEST_DIR)/spares_chain_end,spare_lane01_flop is the last flop of the chain)
	$(call expect_failure,fields_no_srams,$(PYTHON_EXE) scripts/field_report.py --def tests/cases/timing_small.def \
	  $(addprefix --lef ,$(SPARE_LEFS)),found 0 bank SRAMs)
	$(call expect_failure,wires_unrouted,$(CHECK_ENV) WIRE_DEF=tests/cases/timing_small.def \
	  WIRE_OUT=$(SELFTEST_DIR)/wires_unrouted.log $(OPENROAD) -no_init -exit scripts/wire_classes.tcl,holds no routed net)
	@echo "selftest: hold_classes_under"
	@printf '%s\n' 'hold_classes: 640 hold buffers at FF' 'class buffers endpoints' 'between_clock_gates 40 12' \
	  'scan_between_groups 50 50' 'ports 400 380' 'other 150 90' > $(SELFTEST_DIR)/hold_classes_under.txt
	@$(PYTHON) scripts/check_hold_classes.py --report $(SELFTEST_DIR)/hold_classes_under.txt $(HOLD_BARS) \
	  > $(SELFTEST_DIR)/hold_classes_under.log 2>&1 || { tail -5 $(SELFTEST_DIR)/hold_classes_under.log; exit 1; }
	@echo "selftest: hold_classes_under passes"
	@printf '%s\n' 'hold_classes: 919 hold buffers at FF' 'class buffers endpoints' 'between_clock_gates 231 70' \
	  'scan_between_groups 200 200' 'ports 400 380' 'other 88 60' > $(SELFTEST_DIR)/hold_classes_over.txt
	$(call expect_failure,hold_classes_over,$(PYTHON) scripts/check_hold_classes.py \
	  --report $(SELFTEST_DIR)/hold_classes_over.txt $(HOLD_BARS),between_clock_gates and scan_between_groups and total over the bar)
	@printf '%s\n' 'hold_classes: 590 hold buffers at FF' 'class buffers endpoints' 'between_clock_gates 40 12' \
	  'ports 400 380' 'other 150 90' > $(SELFTEST_DIR)/hold_classes_no_row.txt
	$(call expect_failure,hold_classes_no_row,$(PYTHON) scripts/check_hold_classes.py \
	  --report $(SELFTEST_DIR)/hold_classes_no_row.txt $(HOLD_BARS),has no row for scan_between_groups)
	$(call expect_failure,hold_classes_no_report,$(PYTHON) scripts/check_hold_classes.py \
	  --report $(SELFTEST_DIR)/hold_classes_missing.txt $(HOLD_BARS),cannot read)
	@printf '%s\n' 'hold_classes:dgr:between_clock_gates over' 'hold_classes:dgr:scan_between_groups over' \
	  'hold_classes:dgr:total over' > $(SELFTEST_DIR)/hold_classes_pending.txt
	@$(PYTHON) scripts/check_hold_classes.py --report $(SELFTEST_DIR)/hold_classes_over.txt $(HOLD_BARS) \
	  --pending $(SELFTEST_DIR)/hold_classes_pending.txt --name dgr > $(SELFTEST_DIR)/hold_classes_open.log 2>&1 \
	  || { tail -5 $(SELFTEST_DIR)/hold_classes_open.log; exit 1; }
	@grep -q 'OPEN at FF' $(SELFTEST_DIR)/hold_classes_open.log || { echo "selftest: hold_classes_open is not open"; exit 1; }
	@echo "selftest: hold_classes_open holds the listed misses open"
	$(call expect_failure,hold_classes_stale,$(PYTHON) scripts/check_hold_classes.py \
	  --report $(SELFTEST_DIR)/hold_classes_under.txt $(HOLD_BARS) --pending $(SELFTEST_DIR)/hold_classes_pending.txt \
	  --name dgr,which meets its bar)
	@echo "selftest: every check fails on its bad input"

# Hand-off views
# Each view is checked against the routed database that it was written from, and each check
# must also fail on its bad input in views-selftest.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(LAYOUT_DIR)/6_eco.odb
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
VIEWS_CHECK_DIR = $(CHECKS_DIR)/views
VIEWS_CHECK_ENV = $(CHECK_ENV) LAYOUT_DIR=$(dir $(VIEWS_DB))
LIBERTY_CHECK_DIR = $(VIEWS_CHECK_DIR)/liberty
LIBERTY_TOLERANCE_PS := 5
PORT_LIMITS := signoff/$(NAME).limits.toml signoff/$(NAME).toml

.PHONY: views-check views-check-liberty views-check-lef views-check-footprint views-check-netlist views-check-sdc \
  views-selftest

views-check: views-check-liberty views-check-lef views-check-footprint views-check-netlist views-check-sdc views-selftest

# Time the flat block and the test top through the model at each corner
LIBERTY_FLAT = $(VIEWS_CHECK_ENV) LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) TIMING_DEF=$(VIEWS_DEF) \
  TIMING_SDC=$(VIEWS_DIR)/dgr_func.sdc LIBERTY_CHECK_SIDE=flat
LIBERTY_MODEL = $(VIEWS_CHECK_ENV) LIBERTY_CHECK_DIR=$(LIBERTY_CHECK_DIR) VIEWS_LEF=$(VIEWS_DIR)/dgr.lef \
  LIBERTY_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) PORT_LIMITS='$(PORT_LIMITS)' LIBERTY_CHECK_SIDE=model

views-check-liberty: $(VIEWS_DIR)/dgr_ss.lib $(VIEWS_DIR)/dgr_ff.lib $(VIEWS_DIR)/dgr.lef \
  $(VIEWS_DIR)/dgr_ss.spef $(VIEWS_DIR)/dgr_ff.spef $(VIEWS_DIR)/dgr_func.sdc
	$(call logged,views_flat_ss,$(LIBERTY_FLAT) TIMING_CORNER=SS TIMING_SPEF=$(VIEWS_DIR)/dgr_ss.spef \
	  $(OPENROAD) -no_init -exit scripts/check_views_liberty.tcl)
	$(call logged,views_liberty_ss,$(LIBERTY_MODEL) TIMING_CORNER=SS VIEWS_LIB=$(VIEWS_DIR)/dgr_ss.lib \
	  $(OPENROAD) -no_init -exit scripts/check_views_liberty.tcl)
	$(call logged,views_flat_ff,$(LIBERTY_FLAT) TIMING_CORNER=FF TIMING_SPEF=$(VIEWS_DIR)/dgr_ff.spef \
	  $(OPENROAD) -no_init -exit scripts/check_views_liberty.tcl)
	$(call logged,views_liberty_ff,$(LIBERTY_MODEL) TIMING_CORNER=FF VIEWS_LIB=$(VIEWS_DIR)/dgr_ff.lib \
	  $(OPENROAD) -no_init -exit scripts/check_views_liberty.tcl)

views-check-lef: $(VIEWS_DIR)/dgr.lef
	$(call logged,views_lef,$(VIEWS_CHECK_ENV) LEF_CHECK_LEF=$(VIEWS_DIR)/dgr.lef LEF_CHECK_DEF=$(VIEWS_DEF) \
	  $(OPENROAD) -no_init -exit scripts/check_views_lef.tcl)

# Compare the footprint with release 1.0's
# Both speed grades share one footprint, so the built abstract is compared with the committed
# release 1.0 abstract whichever grade is built. The compact derivative has its own.
FOOTPRINT_REFERENCE ?= views/dgr.lef

views-check-footprint: $(VIEWS_DIR)/dgr.lef
	$(call logged,views_footprint,$(PYTHON) scripts/check_lef_footprint.py --reference $(FOOTPRINT_REFERENCE) \
	  --lef $(VIEWS_DIR)/dgr.lef --macro dgr)

# Prove the views netlist equal to the RTL with the project's equivalence step
views-check-netlist: $(VIEWS_DIR)/dgr.v
	@$(MAKE) --no-print-directory equiv LAST_NETLIST=$(VIEWS_DIR)/dgr.v EQUIV_DIR=$(VIEWS_CHECK_DIR)/equiv

views-check-sdc: $(VIEWS_DIR)/dgr.v $(VIEWS_DIR)/dgr_ss.spef $(VIEWS_DIR)/dgr_func.sdc $(VIEWS_DIR)/dgr_shift.sdc
	$(call logged,views_sdc_func,$(VIEWS_CHECK_ENV) SDC_CHECK_NETLIST=$(VIEWS_DIR)/dgr.v \
	  SDC_CHECK_SPEF=$(VIEWS_DIR)/dgr_ss.spef SDC_CHECK_FILE=$(VIEWS_DIR)/dgr_func.sdc SDC_CHECK_MODE=func \
	  $(OPENROAD) -no_init -exit scripts/check_views_sdc.tcl)
	$(call logged,views_sdc_shift,$(VIEWS_CHECK_ENV) SDC_CHECK_NETLIST=$(VIEWS_DIR)/dgr.v \
	  SDC_CHECK_SPEF=$(VIEWS_DIR)/dgr_ss.spef SDC_CHECK_FILE=$(VIEWS_DIR)/dgr_shift.sdc SDC_CHECK_MODE=shift \
	  $(OPENROAD) -no_init -exit scripts/check_views_sdc.tcl)

# Self test of the view checks
# The Liberty check takes the FF model against the SS block, and the netlist check a copy of
# the views netlist with one output buffer turned into an inverter.
views-selftest: $(VIEWS_DIR)/dgr_ff.lib $(VIEWS_DIR)/dgr.lef $(VIEWS_DIR)/dgr.v
	@test -f $(LIBERTY_CHECK_DIR)/flat_ss.txt || { echo "selftest: run views-check-liberty first"; exit 1; }
	$(call expect_failure,views_liberty_corner,$(LIBERTY_MODEL) TIMING_CORNER=SS \
	  VIEWS_LIB=$(VIEWS_DIR)/dgr_ff.lib $(OPENROAD) -no_init -exit scripts/check_views_liberty.tcl,views_liberty: FAIL)
	$(call expect_failure,views_lef_moved_pin,$(CHECK_ENV) LEF_CHECK_LEF=tests/cases/views_small_moved_pin.lef \
	  LEF_CHECK_DEF=tests/cases/timing_small.def $(OPENROAD) -no_init -exit scripts/check_views_lef.tcl,pin req_ready differs)
	$(call expect_failure,lef_footprint_moved_pin,$(PYTHON) scripts/check_lef_footprint.py \
	  --reference tests/cases/lef_footprint_reference.lef --lef tests/cases/lef_footprint_moved_pin.lef \
	  --macro dgr,pin reg_ack shapes differ)
	$(call expect_failure,views_sdc_unmatched,$(CHECK_ENV) SDC_CHECK_NETLIST=tests/cases/scan_small.v SDC_CHECK_SPEF= \
	  SDC_CHECK_FILE=tests/cases/views_sdc_unmatched.sdc SDC_CHECK_MODE=func \
	  $(OPENROAD) -no_init -exit scripts/check_views_sdc.tcl,views_sdc: FAIL)
	@mkdir -p $(SELFTEST_DIR)
	@sed -f tests/cases/views_netlist_inverted_valid.sed $(VIEWS_DIR)/dgr.v > $(SELFTEST_DIR)/views_netlist_inverted_valid.v
	$(call expect_failure,views_netlist_inverted_valid,$(EQUIV) $(SELFTEST_DIR)/views_netlist_inverted_valid.v \
	  $(SYNTH_DIR)/stages $(SELFTEST_DIR)/views_equiv $(THREADS) $(LANES) '$(LIBS)' $(CHECK_RTL),equiv: FAIL)
	@echo "selftest: every view check fails on its bad input"

# Reports for run records
# Hold cells by the class of path that they serve, the estimate against extraction by endpoint
# class, and the worst paths with the ten worst endpoints by unit. The shift constraints hold the
# clock gates' SE pins at 1, which leaves the gated registers untimed here, so shift-mode paths
# are taken from the sign-off's own reports.
REPORTS_DIR = $(BUILD)/reports
HOLD_CELL_REGEXP = ^hold[0-9]+$$

.PHONY: reports report-hold-classes report-correlation report-worst-paths report-classes report-srams \
  report-lanes report-fields report-wires

reports: report-hold-classes report-correlation report-worst-paths report-classes report-srams report-lanes \
  report-fields report-wires

report-hold-classes:
	@mkdir -p $(REPORTS_DIR)
	@$(CHECK_ENV) TIMING_DEF=$(FINAL_DEF) TIMING_SPEF= TIMING_SDC=$(CHECK_SDC) \
	  HOLD_BUFFER_REGEXP='$(HOLD_CELL_REGEXP)' $(OPENROAD) -no_init -exit scripts/hold_classes.tcl \
	  > $(REPORTS_DIR)/hold_classes.log 2>&1 || { tail -5 $(REPORTS_DIR)/hold_classes.log; exit 1; }
	@sed -n '/^hold_classes: [0-9]/,$$p' $(REPORTS_DIR)/hold_classes.log

report-correlation:
	@mkdir -p $(REPORTS_DIR)
	@for corner in SS FF; do \
	  $(CHECK_ENV) LAYOUT_DIR=$(REPORTS_DIR) RC_DB=$(LAYOUT_DIR)/6_eco.odb RC_SPEF=$(FINAL_SPEF) \
	    RC_CORNER=$$corner RC_OUT=$(REPORTS_DIR)/correlation $(ROUTER) -exit scripts/rc_correlation.tcl \
	    > $(REPORTS_DIR)/correlation_$$corner.log 2>&1 || { tail -5 $(REPORTS_DIR)/correlation_$$corner.log; exit 1; }; \
	  $(PYTHON) scripts/rc_compare.py --folder $(REPORTS_DIR)/correlation --corner $$corner || exit 1; \
	done

report-worst-paths:
	@mkdir -p $(REPORTS_DIR)
	@for case in func:SS:max func:FF:min; do \
	  mode=$${case%%:*}; rest=$${case#*:}; corner=$${rest%%:*}; delay=$${rest#*:}; \
	  $(CHECK_ENV) TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(FINAL_SPEF) TIMING_SDC=$(CHECK_SDC) \
	    TIMING_CORNER=$$corner TIMING_DELAY=$$delay $(OPENROAD) -no_init -exit scripts/worst_paths.tcl \
	    > $(REPORTS_DIR)/worst_$${mode}_$${corner}_$$delay.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/worst_$${mode}_$${corner}_$$delay.log; exit 1; }; \
	  echo "report-worst-paths: $(REPORTS_DIR)/worst_$${mode}_$${corner}_$$delay.log"; \
	  grep '^worst_paths: unit' $(REPORTS_DIR)/worst_$${mode}_$${corner}_$$delay.log; \
	done

# Worst path of each class, with its wire, at placement and on the routed block
report-classes:
	@mkdir -p $(REPORTS_DIR)
	@for stage in place routed; do \
	  if [ $$stage = place ]; then database=$(LAYOUT_DIR)/3_place.odb; else database=$(LAYOUT_DIR)/6_eco.odb; fi; \
	  $(CHECK_ENV) LAYOUT_DIR=$(REPORTS_DIR) LAYOUT_SDC=$(CHECK_SDC) CLASS_DB=$$database CLASS_STAGE=$$stage \
	    CLASS_SPEF=$(FINAL_SPEF) $(ROUTER) -exit scripts/path_classes.tcl > $(REPORTS_DIR)/classes_$$stage.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/classes_$$stage.log; exit 1; }; \
	  echo "report-classes: $(REPORTS_DIR)/classes_$$stage.log"; \
	  grep '^path_classes: [a-z_]* *worst' $(REPORTS_DIR)/classes_$$stage.log | sed 's/, from .*//'; \
	done

# SRAM pins, clock gate enables and clock leads, at SS and FF
# The report fails where a pin or gate enable is untimed or an SRAM is missing. On release 1.2's
# bases, which clock each SRAM through a buffer, the gate rows read absent.
report-srams:
	@mkdir -p $(REPORTS_DIR)
	@for corner in SS FF; do \
	  echo "report-srams: $$corner from $(FINAL_DEF)"; \
	  $(TIMING_ENV) TIMING_CORNER=$$corner $(OPENROAD) -no_init -exit scripts/sram_report.tcl \
	    > $(REPORTS_DIR)/srams_$$corner.log 2>&1 \
	    || { grep 'FAIL' $(REPORTS_DIR)/srams_$$corner.log; tail -3 $(REPORTS_DIR)/srams_$$corner.log; exit 1; }; \
	  grep -q '^sram_report: PASS' $(REPORTS_DIR)/srams_$$corner.log \
	    || { echo "report-srams: no pass line in $(REPORTS_DIR)/srams_$$corner.log"; exit 1; }; \
	  echo "report-srams: tables in $(REPORTS_DIR)/srams_$$corner.log"; \
	  grep -E '^FIGURE|gate_enable.*absent' $(REPORTS_DIR)/srams_$$corner.log; \
	done

# Place of each lane and its accumulate loop, and the spares among them, at placement and routed
LANE_LEFS := $(SPARE_LEFS)

report-lanes:
	@mkdir -p $(REPORTS_DIR)
	@for stage in 3_place 6_eco; do \
	  $(PYTHON_EXE) scripts/lane_geometry.py --def $(LAYOUT_DIR)/$$stage.def $(addprefix --lef ,$(LANE_LEFS)) \
	    --lanes $(CHECK_LANES) --out $(REPORTS_DIR)/lanes_$$stage.tsv > $(REPORTS_DIR)/lanes_$$stage.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/lanes_$$stage.log; exit 1; }; \
	  echo "report-lanes: $(REPORTS_DIR)/lanes_$$stage.log"; \
	  sed -n 's/^lane_geometry: //p' $(REPORTS_DIR)/lanes_$$stage.log | sed -n '/^lane cells/,/^mean/p'; \
	done

# Cell area and density by floorplan field, at the floorplan's placement and routed
report-fields:
	@mkdir -p $(REPORTS_DIR)
	@for stage in 3_place 6_eco; do \
	  $(PYTHON_EXE) scripts/field_report.py --def $(LAYOUT_DIR)/$$stage.def $(addprefix --lef ,$(LANE_LEFS)) \
	    --out $(REPORTS_DIR)/fields_$$stage.tsv > $(REPORTS_DIR)/fields_$$stage.log 2>&1 \
	    || { tail -5 $(REPORTS_DIR)/fields_$$stage.log; exit 1; }; \
	  echo "report-fields: $(REPORTS_DIR)/fields_$$stage.log"; \
	  sed -n 's/^field_report: //p' $(REPORTS_DIR)/fields_$$stage.log | sed -n '/^field /,/^whole core/p' | head -8; \
	done

# Routed wire length by net class
report-wires:
	@mkdir -p $(REPORTS_DIR)
	@$(CHECK_ENV) WIRE_DEF=$(FINAL_DEF) WIRE_OUT=$(REPORTS_DIR)/wire_classes.log $(OPENROAD) -no_init -exit \
	  scripts/wire_classes.tcl > $(REPORTS_DIR)/wire_classes.log 2>&1 || { tail -5 $(REPORTS_DIR)/wire_classes.log; exit 1; }
	@grep -q '^wire_classes: total' $(REPORTS_DIR)/wire_classes.log \
	  || { echo "report-wires: no total in $(REPORTS_DIR)/wire_classes.log"; exit 1; }
	@sed -n 's/^wire_classes: //p' $(REPORTS_DIR)/wire_classes.log

