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
