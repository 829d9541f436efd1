# Metal-only change 1: patched sources

# The change's RTL, model and testbench are patches on copies of the base's sources, so that
# the base's own files stay as they are and make still rebuilds the base.
ECO1_SOURCE := build/eco1/source
ECO1_PATCHES := eco/eco1_design.patch eco/eco1_bench.patch
ECO1_INPUTS := $(RTL) $(MODELS) $(CELL_MODELS) $(BENCH) $(BENCH_INCLUDES)

.PHONY: eco-source

eco-source: $(ECO1_SOURCE)/applied

$(STAMPS)/eco1_source.sha: $(ECO1_INPUTS) $(ECO1_PATCHES) FORCE
	$(content_stamp)

$(ECO1_SOURCE)/applied: $(STAMPS)/eco1_source.sha
	@rm -rf $(ECO1_SOURCE)
	@mkdir -p $(ECO1_SOURCE)
	@cp -r rtl model tb $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -p1 -s -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@find $(ECO1_SOURCE) -name '*.orig' -delete
	@touch $@
	@echo "eco-source: patched sources in $(ECO1_SOURCE)"

# Testbench of the patched sources, one run for each set of plusargs
ECO1_SIM_DIR := $(BUILD)/eco1/sim
ECO1_DESIGN_JSON := $(if $(filter 1200,$(GRADE)),eco/design_1200_eco1.json,eco/design_eco1.json)
ECO1_BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("$(ECO1_DESIGN_JSON)"))["bench"]["plusargs"]))' | tr ' ' ',')

.PHONY: eco-sim

eco-sim: $(ECO1_SOURCE)/applied
	@mkdir -p $(ECO1_SIM_DIR)
	@failed=0; for run in $(ECO1_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(ECO1_SIM_DIR)/$$(echo $$run | sed -e 's/^+//' -e 's/,+/_/g').log; \
	  echo "eco-sim: $$args"; \
	  if $(SIM) -I $(ECO1_SOURCE)/tb $(ECO1_SOURCE)/model/*.sv $(ECO1_SOURCE)/rtl/*.sv $(ECO1_SOURCE)/tb/models/*.v \
	       $(ECO1_SOURCE)/tb/dgr_tb.sv --top dgr_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	     && tail -1 $$log | grep -q '^BENCH PASS'; then echo "eco-sim: pass"; \
	  else echo "eco-sim: FAIL, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0

# Patched RTL, listed when a recipe runs, so after eco-source has written it
ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))

# Lint of the patched RTL with the base's rules
ECO1_LINT_DIR := $(BUILD)/eco1/lint

.PHONY: eco-lint

eco-lint: $(ECO1_SOURCE)/applied
	@mkdir -p $(ECO1_LINT_DIR)
	@test -n "$(ECO1_RTL)" || { echo "eco-lint: FAIL, no sources in $(ECO1_SOURCE)/rtl"; exit 1; }
	@echo "eco-lint: $(words $(ECO1_RTL)) patched sources"
	@$(LINT) $(ECO1_RTL) > $(ECO1_LINT_DIR)/lint.log 2>&1 || { cat $(ECO1_LINT_DIR)/lint.log; exit 1; }
	@echo "eco-lint: pass, log in $(ECO1_LINT_DIR)/lint.log"

# Synthesis of the patched RTL with the base's command and settings
# The stamp hashes the base's RTL and the patches, which fix the patched copy's content. The
# copy is only an order-only prerequisite, so that applying it again for the other grade does
# not redo this grade's netlist.
ECO1_SYNTH_DIR := $(BUILD)/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/dgr.v

.PHONY: eco-synth

eco-synth: $(ECO1_SYNTH_NETLIST)

$(STAMPS)/eco1_synth.sha: STAMP_SETTINGS = LANES=$(LANES) THREADS=$(THREADS) $(LIBS) $(SYNTH_VERSION)
$(STAMPS)/eco1_synth.sha: $(RTL) $(ECO1_PATCHES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(ECO1_SYNTH_NETLIST): $(STAMPS)/eco1_synth.sha | $(ECO1_SOURCE)/applied
	@mkdir -p $(@D)
	@test -n "$(ECO1_RTL)" || { echo "eco-synth: FAIL, no sources in $(ECO1_SOURCE)/rtl"; exit 1; }
	@echo "eco-synth: LANES=$(LANES) on $(THREADS) threads, log in $(@D)/synth.log"
	@$(SYNTH) $(@D) $(THREADS) $(LANES) $(FUNC_SDC) '$(LIBS)' $(ECO1_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log
	@cat $(@D)/summary.txt

# Metal-only layout of the change on the routed base
ECO1_DIR := $(BUILD)/eco1
ECO1_CUT := $(ECO1_DIR)/cut.tcl
ECO1_FUNC_SDC := $(ECO1_DIR)/dgr_func.sdc
ECO1_SHIFT_SDC := $(ECO1_DIR)/dgr_shift.sdc
ECO1_CELL_LIBS := $(LIB_DIR)/asap7sc7p5t_*VT_SS_*
ECO1_ENV = ECO_CUT=$(ECO1_CUT) ECO_FUNC_SDC=$(ECO1_FUNC_SDC) ECO_SHIFT_SDC=$(ECO1_SHIFT_SDC)

.PHONY: eco1 eco1-views eco1-equiv eco1-signoff

eco1: $(LAYOUT_DIR)/7_eco1.gds $(LAYOUT_DIR)/7_eco1.spef

# Find the cut nets in the routed base
$(STAMPS)/eco1_cut.sha: $(LAYOUT_DIR)/6_eco.v scripts/eco_cut.py FORCE
	$(content_stamp)

$(ECO1_CUT): $(STAMPS)/eco1_cut.sha
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/eco_cut.py --netlist $(LAYOUT_DIR)/6_eco.v --liberty '$(ECO1_CELL_LIBS)' --out $@

# Add the change's constraints to each mode
$(ECO1_FUNC_SDC): $(FUNC_SDC) eco/eco1.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

$(ECO1_SHIFT_SDC): constraints/dgr_shift.sdc eco/eco1.sdc
	@mkdir -p $(@D)
	@cat $^ > $@

# Wire the patch from spares
$(LAYOUT_STAMPS)/eco1.sha: STAMP_SETTINGS = $(ROUTER) $(BACKEND_THREADS)
$(LAYOUT_STAMPS)/eco1.sha: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.spef $(ECO1_CUT) $(ECO1_FUNC_SDC) \
  $(ECO1_SHIFT_SDC) eco/eco1_patch.tcl flow/settings.tcl $(GRADE_SETTINGS) flow/eco1.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/7_eco1.odb: $(LAYOUT_STAMPS)/eco1.sha
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: 7_eco1 on $(BACKEND_THREADS) threads, log in $(LAYOUT_DIR)/7_eco1.log"
	@$(BACKEND_ENV) $(ECO1_ENV) $(ROUTER) -exit flow/eco1.tcl > $(LAYOUT_DIR)/7_eco1.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/7_eco1.log; exit 1; }
	@grep -E '^ECO: ([0-9]+ |budget|hold)' $(LAYOUT_DIR)/7_eco1.log

$(LAYOUT_DIR)/7_eco1.def $(LAYOUT_DIR)/7_eco1.v $(LAYOUT_DIR)/7_eco1_registers.txt: $(LAYOUT_DIR)/7_eco1.odb ;

$(LAYOUT_STAMPS)/eco1_spef.sha: STAMP_SETTINGS = $(OPENROAD)
$(LAYOUT_STAMPS)/eco1_spef.sha: $(LAYOUT_DIR)/7_eco1.def flow/settings.tcl $(GRADE_SETTINGS) flow/extract.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/7_eco1.spef: $(LAYOUT_STAMPS)/eco1_spef.sha
	$(call extract_stage,$(LAYOUT_DIR)/7_eco1.def,$@)

$(LAYOUT_STAMPS)/eco1_gds.sha: STAMP_SETTINGS = $(MERGE_GDS)
$(LAYOUT_STAMPS)/eco1_gds.sha: $(LAYOUT_DIR)/7_eco1.def scripts/merge_gds.py FORCE
	$(content_stamp)

$(LAYOUT_DIR)/7_eco1.gds: $(LAYOUT_STAMPS)/eco1_gds.sha
	@echo "gds: $@"
	@$(MERGE_GDS) --def $(LAYOUT_DIR)/7_eco1.def --out $@ > $(LAYOUT_DIR)/7_eco1_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/7_eco1_gds.log; exit 1; }
	@grep '^merge_gds' $(LAYOUT_DIR)/7_eco1_gds.log

# Hand-off views of the change
ECO1_VIEWS_DIR := $(ECO1_DIR)/views
ECO1_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DB=$(LAYOUT_DIR)/7_eco1.odb VIEWS_DIR=$(ECO1_VIEWS_DIR) \
  VIEWS_STAMP=$(ECO1_DIR)/views.sha VIEWS_SDC=$(ECO1_FUNC_SDC) VIEWS_SHIFT_SDC=$(ECO1_SHIFT_SDC) \
  CHECK_SDC=$(ECO1_FUNC_SDC) \
  COMMITTED_VIEWS=views/$(NAME)_eco1 VIEWS_CHECK_DIR=$(ECO1_DIR)/views_check CHECKS_DIR=$(ECO1_DIR)/checks

eco1-views: eco1
	@$(ECO1_VIEWS_MAKE) views

# Prove the changed netlist equal to the patched RTL with the project's equivalence step
# The spare flops that carry the change's registers take those registers' names from the patched
# RTL's synthesis, in the step's copy of the netlist, so that the registers pair by name.
eco1-equiv: $(LAYOUT_DIR)/7_eco1.v $(LAYOUT_DIR)/7_eco1_registers.txt $(ECO1_SYNTH_NETLIST)
	@mkdir -p $(ECO1_DIR)/equiv
	@echo "eco1-equiv: $(LAYOUT_DIR)/7_eco1.v against the patched RTL"
	@EQUIV_REGISTERS=$(LAYOUT_DIR)/7_eco1_registers.txt EQUIV_REGISTER_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  $(EQUIV) $(LAYOUT_DIR)/7_eco1.v $(ECO1_SYNTH_DIR)/stages $(ECO1_DIR)/equiv $(THREADS) $(LANES) '$(LIBS)' $(ECO1_RTL)

# Whole sign-off of the change, then the project's checks on its layout
ECO1_SIGNOFF_CONFIG := signoff/$(NAME)_eco1.toml

eco1-signoff: eco1-views $(ECO1_SYNTH_NETLIST) eco-source
	@echo "eco1-signoff: whole run, report in $(CI_DIR)/$(NAME)_eco1"
	signoff run $(ECO1_SIGNOFF_CONFIG) --out $(CI_DIR)/$(NAME)_eco1 $(if $(RECORD),--record)
	@echo "eco1-signoff: project checks"
	@$(ECO1_VIEWS_MAKE) check-scan spare-report eco1-paths SCAN_NETLIST=$(LAYOUT_DIR)/7_eco1.v
	@$(ECO1_VIEWS_MAKE) check-lane-loops FINAL_DEF=$(LAYOUT_DIR)/7_eco1.def FINAL_SPEF=$(LAYOUT_DIR)/7_eco1.spef
	@echo "eco1-signoff: hand-off view checks"
	@$(ECO1_VIEWS_MAKE) views-check-liberty views-check-lef views-check-footprint
	@echo "eco1-signoff: equivalence of the changed netlist with the patched RTL"
	@$(MAKE) --no-print-directory eco1-equiv

# Slack of every path that the change wired, at both corners
ECO1_TIMING = $(CHECK_ENV) TIMING_DEF=$(LAYOUT_DIR)/7_eco1.def TIMING_SPEF=$(LAYOUT_DIR)/7_eco1.spef \
  TIMING_SDC=$(ECO1_FUNC_SDC)

.PHONY: eco1-paths

eco1-paths: $(LAYOUT_DIR)/7_eco1.spef $(ECO1_FUNC_SDC)
	$(call logged,eco1_paths_ss,$(ECO1_TIMING) TIMING_CORNER=SS $(OPENROAD) -no_init -exit scripts/eco_paths.tcl)
	$(call logged,eco1_paths_ff,$(ECO1_TIMING) TIMING_CORNER=FF $(OPENROAD) -no_init -exit scripts/eco_paths.tcl)
