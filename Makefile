# Dunegrass-DGR build

include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
-include scripts/checks.mk

LANES := 8
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
SIM_DIR := $(BUILD)/sim
BENCH_DIR := $(BUILD)/signoff/bench

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard model/*.sv))
CELL_MODELS := $(sort $(wildcard tb/models/*.v))
BENCH := tb/dgr_tb.sv
BENCH_INCLUDES := $(sort $(wildcard tb/*.svh))
FUNC_SDC := constraints/dgr_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/dgr.v

# The netlist of the last flow stage that exists; the layout include may name a later one.
LAST_NETLIST ?= $(SYNTH_NETLIST)

# bench runs, one set of plusargs a line
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' ',')
PERIOD_NS := 0.9375

CLEAN_DIRS += $(STAMPS) $(SYNTH_DIR) $(EQUIV_DIR) $(SIM_DIR) $(BENCH_DIR) $(BUILD)/lint

.PHONY: all lint synth equiv sim bench ci signoff doc-images clean FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all
all: lint synth equiv

# Rewrite a stamp only when the hash of its inputs and settings changes, so a stage
# is redone after a change of content and never after a mere change of dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/rtl.sha: $(RTL) FORCE
	$(content_stamp)

$(STAMPS)/lint.sha: STAMP_SETTINGS = $(LINT) $(SYNTH_VERSION)
$(STAMPS)/lint.sha: $(RTL) $(CELL_MODELS) tools/tools.mk FORCE
	$(content_stamp)

$(STAMPS)/synth.sha: STAMP_SETTINGS = LANES=$(LANES) THREADS=$(THREADS) $(LIBS) $(SYNTH_VERSION)
$(STAMPS)/synth.sha: $(RTL) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(STAMPS)/equiv.sha: STAMP_SETTINGS = LANES=$(LANES) $(LAST_NETLIST) $(EQUIV_VERSION) $(SYNTH_VERSION)
$(STAMPS)/equiv.sha: $(RTL) $(LAST_NETLIST) $(SYNTH_NETLIST) tools/equiv.sh FORCE
	$(content_stamp)

$(STAMPS)/sim.sha: STAMP_SETTINGS = $(BENCH_RUNS) $(SIM_VERSION)
$(STAMPS)/sim.sha: $(RTL) $(MODELS) $(CELL_MODELS) $(BENCH) $(BENCH_INCLUDES) design.json FORCE
	$(content_stamp)

# lint
lint: $(BUILD)/lint/passed

$(BUILD)/lint/passed: $(STAMPS)/lint.sha
	@mkdir -p $(@D)
	@echo "lint: $(words $(RTL)) sources"
	@$(LINT) $(RTL) > $(@D)/lint.log 2>&1 || { cat $(@D)/lint.log; exit 1; }
	@touch $@

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	@echo "synth: LANES=$(LANES) on $(THREADS) threads, log in $(@D)/synth.log"
	@$(SYNTH) $(@D) $(THREADS) $(LANES) $(FUNC_SDC) '$(LIBS)' $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^synth:' $(@D)/synth.log
	@cat $(@D)/summary.txt

# equivalence of the last netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha
	@echo "equiv: $(LAST_NETLIST) against the RTL"
	@$(EQUIV) $(LAST_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(THREADS) $(LANES) '$(LIBS)' $(RTL)

# testbench, one run for each set of plusargs
sim: $(SIM_DIR)/passed

$(SIM_DIR)/passed: $(STAMPS)/sim.sha
	@mkdir -p $(@D)
	@rm -f $@
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(@D)/$$(echo $$run | sed -e 's/^+//' -e 's/,+/_/g').log; \
	  echo "sim: $$args"; \
	  if $(SIM) -I tb $(MODELS) $(RTL) $(CELL_MODELS) $(BENCH) --top dgr_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	     && tail -1 $$log | grep -q '^BENCH PASS'; then echo "sim: pass"; \
	  else echo "sim: FAIL, see $$log"; failed=1; fi; \
	done; test $$failed -eq 0
	@touch $@

# testbench from three random start states of the design and from all ones
SIM_STARTS := 1 2 3 ones
SIM_RANDOM_DIR := $(SIM_DIR)/random

.PHONY: sim-random
sim-random: $(SIM_RANDOM_DIR)/passed

$(SIM_RANDOM_DIR)/passed: $(STAMPS)/sim.sha
	@mkdir -p $(@D)
	@rm -f $@
	@passed=0; failed=0; \
	$(foreach start,$(SIM_STARTS),for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(@D)/$$(echo $$run | sed -e 's/^+//' -e 's/,+/_/g')_start_$(start).log; \
	  echo "sim-random: start $(start), $$args"; \
	  if $(call SIM_START,$(start)) -I tb $(MODELS) $(RTL) $(CELL_MODELS) $(BENCH) --top dgr_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 \
	     && tail -1 $$log | grep -q '^BENCH PASS'; then echo "sim-random: pass"; passed=$$((passed + 1)); \
	  else echo "sim-random: FAIL, see $$log"; failed=$$((failed + 1)); fi; \
	done;) \
	echo "sim-random: $$passed passed, $$failed failed"; test $$failed -eq 0
	@touch $@

# bench checks of the sign-off command
bench:
	signoff run signoff/dgr.toml --only lock,design,bench --out $(BENCH_DIR)

# Continuous integration: bench, mutants and coverage on the RTL, the flow through
# placement with early sign-off, equivalence of the placed netlist, and the floorplan,
# scan and start checks, each also seen to fail on its bad input
CI_DIR := $(BUILD)/signoff

ci:
	@echo "ci: lint"
	@$(MAKE) --no-print-directory lint
	@echo "ci: bench, mutants and coverage on the RTL"
	signoff run signoff/dgr.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/ci_function
	@echo "ci: synthesis and layout through placement"
	@$(MAKE) --no-print-directory synth floorplan pdn place
	@echo "ci: early sign-off of the placed layout"
	signoff run signoff/dgr.toml --early $(LAYOUT_DIR)/3_place.def --out $(CI_DIR)/ci_early
	@echo "ci: equivalence of the placed netlist with the RTL"
	@$(MAKE) --no-print-directory equiv
	@echo "ci: floorplan, scan and start checks"
	@$(MAKE) --no-print-directory floorplan-check floorplan-check-bad check-scan check-xcheck \
	  check-utilization-start check-vt-mix checks-selftest
	@echo "ci: 6 passed, 0 failed"

# Whole sign-off: the layout to GDS and the hand-off views, the sign-off command, then
# the project's own checks. RECORD=1 renews runs/signoff.csv from this run.
SIGNOFF_OUT := $(CI_DIR)/dgr

signoff: eco views
	@echo "signoff: whole run, report in $(SIGNOFF_OUT)"
	signoff run signoff/dgr.toml --out $(SIGNOFF_OUT) $(if $(RECORD),--record)
	@echo "signoff: project checks"
	@$(MAKE) --no-print-directory checks
	@echo "signoff: hand-off view checks"
	@$(MAKE) --no-print-directory views-check

# Pictures for the README, the integration notes and the run records, drawn from the routed
# layout and the first global route. Logs go to the build, so that any layout folder can be drawn.
DOC_IMAGE_DIR := $(BUILD)/doc_images
DOC_IMAGE_WIDTH := 1100
DOC_IMAGE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

doc-images: $(LAYOUT_DIR)/6_eco.def $(LAYOUT_DIR)/5_route_congestion.png
	@mkdir -p doc/images $(DOC_IMAGE_DIR)
	@echo "doc-images: routed layout from $(LAYOUT_DIR)/6_eco.def"
	@LAYOUT_IMAGE_WIDTH=$(DOC_IMAGE_WIDTH) LAYOUT_IMAGE_DEF=$(LAYOUT_DIR)/6_eco.def \
	  LAYOUT_IMAGE=$(CURDIR)/doc/images/dgr_layout.png \
	  $(LAYOUT_ENV) $(IMAGE_ENV) $(OPENROAD) -exit scripts/layout_image.tcl > $(DOC_IMAGE_DIR)/layout.log 2>&1 \
	  || { tail -20 $(DOC_IMAGE_DIR)/layout.log; exit 1; }
	@echo "doc-images: units of the placed block from $(LAYOUT_DIR)/6_eco.def"
	@$(PYTHON_EXE) scripts/unit_image.py --def $(LAYOUT_DIR)/6_eco.def $(addprefix --lef ,$(DOC_IMAGE_LEFS)) \
	  --width $(DOC_IMAGE_WIDTH) --out doc/images/dgr_placement_units.png > $(DOC_IMAGE_DIR)/units.log 2>&1 \
	  || { tail -20 $(DOC_IMAGE_DIR)/units.log; exit 1; }
	@grep -E '^unit_image: [0-9]+ cells' $(DOC_IMAGE_DIR)/units.log
	@cp $(LAYOUT_DIR)/5_route_congestion.png doc/images/dgr_first_route_congestion.png
	@echo "doc-images: doc/images/dgr_layout.png, dgr_placement_units.png and dgr_first_route_congestion.png"

clean:
	rm -rf $(CLEAN_DIRS)
