# Power report by workload phase, unit and kind

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
LAYOUT_DIR ?= build/layout
POWER_DIR ?= $(BUILD)/power
POWER_THREADS ?= 4

# Routed block and the checkout that holds its bench, model and constraints
POWER_LAYOUT ?= $(LAYOUT_DIR)
POWER_NETLIST ?= $(POWER_LAYOUT)/6_eco.v
POWER_SPEF ?= $(POWER_LAYOUT)/6_eco.spef
POWER_DEF ?= $(POWER_LAYOUT)/6_eco.def
POWER_SOURCE ?= .
POWER_SDC ?= $(POWER_SOURCE)/$(FUNC_SDC)
POWER_BENCH ?= $(POWER_SOURCE)/tb/dgr_tb.sv
POWER_MODELS ?= $(sort $(wildcard $(POWER_SOURCE)/model/*.sv))
POWER_OWN_CELLS ?= $(sort $(wildcard $(POWER_SOURCE)/tb/models/*.v))
POWER_KIT_CELLS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
POWER_INPUTS = $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DEF) $(POWER_SDC) $(POWER_BENCH)

# Workload and corner of the sign-off's power check
# Sign-off takes the typical corner where its configuration names none. The allowance of each
# SRAM is read from the specification's limits.
POWER_WORKLOAD ?= +test=workload
POWER_CORNER ?= TT
POWER_MACRO ?= fakeram_256x64
POWER_LIMITS ?= signoff/$(NAME).limits.toml
POWER_MACRO_MW ?= $(shell sed -n 's/^macro_mw\.$(POWER_MACRO) *= *//p' $(POWER_LIMITS))

# Phase signals
# Kernel load is the span of register port accesses to the kernel address, low and high
# words (0x03 to 0x05), tile load the span of ld_valid beats taken, and compute the cycles in
# which the engine's busy register is set (its flop has only an inverted output).
POWER_KERNEL_ADDRESSES ?= 0x03:0x05
POWER_ACTIVE ?= !u_engine.engine_busy$$_SDFF_PP0_.QN

POWER_ENV = FLOW_HOME=$(FLOW_HOME) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) \
  POWER_VCD=$(POWER_DIR)/workload.vcd POWER_WINDOWS=$(POWER_DIR)/phase_windows.txt POWER_OUT=$(POWER_DIR) \
  POWER_PERIOD_NS=$(PERIOD_NS) POWER_CORNER=$(POWER_CORNER) POWER_MACRO=$(POWER_MACRO) \
  POWER_MACRO_MW=$(POWER_MACRO_MW) POWER_SCOPE=dgr_tb/dut

.PHONY: power-report power-report-selftest

# The dumps take about 5 GB a run, so they are removed once the report has passed.
power-report:
	@for input in $(POWER_INPUTS); do \
	  test -f $$input || { echo "power-report: FAIL, input $$input is missing"; exit 1; }; done
	@test -n "$(POWER_MACRO_MW)" || { echo "power-report: FAIL, no allowance for $(POWER_MACRO) in $(POWER_LIMITS)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/power_report.txt $(POWER_DIR)/*.vcd
	@echo "power-report: cell models for $(POWER_NETLIST)"
	@$(PYTHON) scripts/power_phases.py models --netlist $(POWER_NETLIST) --kit $(POWER_KIT_CELLS) \
	  --own $(POWER_OWN_CELLS) --out $(POWER_DIR)/cell_models.v
	@echo "power-report: simulating $(POWER_WORKLOAD) at $(PERIOD_NS) ns, log in $(POWER_DIR)/simulation.log"
	@$(NETLIST_SIM) $(SIM_DUMP) $(POWER_DIR)/workload.vcd -I $(POWER_SOURCE)/tb $(POWER_MODELS) \
	  $(POWER_DIR)/cell_models.v $(POWER_OWN_CELLS) $(POWER_NETLIST) $(POWER_BENCH) --top dgr_tb \
	  $(POWER_WORKLOAD) +period_ns=$(PERIOD_NS) > $(POWER_DIR)/simulation.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/simulation.log; echo "power-report: FAIL, simulation"; exit 1; }
	@tail -1 $(POWER_DIR)/simulation.log | grep -q '^BENCH PASS' \
	  || { tail -5 $(POWER_DIR)/simulation.log; echo "power-report: FAIL, the bench did not pass"; exit 1; }
	@echo "power-report: phase windows"
	@$(PYTHON) scripts/power_phases.py windows --vcd $(POWER_DIR)/workload.vcd \
	  --kernel-addresses $(POWER_KERNEL_ADDRESSES) --active '$(POWER_ACTIVE)' --out-prefix $(POWER_DIR)/phase_
	@echo "power-report: power at $(POWER_CORNER), log in $(POWER_DIR)/power_report.log"
	@$(POWER_ENV) $(OPENROAD) -no_init -threads $(POWER_THREADS) -exit scripts/power_report.tcl > $(POWER_DIR)/power_report.log 2>&1; \
	  status=$$?; sed -n '/^Power at the workload/,/^Gates with numbered/p' $(POWER_DIR)/power_report.log; \
	  grep '^power_report: \(PASS\|FAIL\)' $(POWER_DIR)/power_report.log; \
	  grep -q '^power_report: PASS' $(POWER_DIR)/power_report.log && test $$status -eq 0 \
	  || { grep -v WARNING $(POWER_DIR)/power_report.log | tail -5; echo "power-report: FAIL, see $(POWER_DIR)/power_report.log"; exit 1; }
	@rm -f $(POWER_DIR)/*.vcd

# Self test
# A missing SPEF must stop the report before anything is simulated, and a dump with no kernel
# access must leave the kernel load phase empty and fail.
POWER_SELFTEST_DIR = $(POWER_DIR)/selftest

power-report-selftest:
	@echo "selftest: power_missing_spef"
	@mkdir -p $(POWER_SELFTEST_DIR)
	@if $(MAKE) --no-print-directory power-report POWER_SPEF=$(POWER_SELFTEST_DIR)/missing.spef \
	  POWER_DIR=$(POWER_SELFTEST_DIR)/missing_spef > $(POWER_SELFTEST_DIR)/missing_spef.log 2>&1; then \
	  echo "selftest: power_missing_spef passed but must fail, see $(POWER_SELFTEST_DIR)/missing_spef.log"; exit 1; fi
	@grep -q 'missing.spef is missing' $(POWER_SELFTEST_DIR)/missing_spef.log || { \
	  echo "selftest: power_missing_spef failed for another reason"; tail -5 $(POWER_SELFTEST_DIR)/missing_spef.log; exit 1; }
	@echo "selftest: power_missing_spef fails as it must: $$(grep -m1 'FAIL' $(POWER_SELFTEST_DIR)/missing_spef.log)"
	@echo "selftest: power_no_kernel"
	@if $(PYTHON) scripts/power_phases.py windows --vcd tests/cases/power_no_kernel.vcd \
	  --kernel-addresses $(POWER_KERNEL_ADDRESSES) --active '$(POWER_ACTIVE)' \
	  --out-prefix $(POWER_SELFTEST_DIR)/no_kernel_ > $(POWER_SELFTEST_DIR)/no_kernel.log 2>&1; then \
	  echo "selftest: power_no_kernel passed but must fail, see $(POWER_SELFTEST_DIR)/no_kernel.log"; exit 1; fi
	@grep -q 'phase kernel_load has no cycle' $(POWER_SELFTEST_DIR)/no_kernel.log || { \
	  echo "selftest: power_no_kernel failed for another reason"; tail -5 $(POWER_SELFTEST_DIR)/no_kernel.log; exit 1; }
	@echo "selftest: power_no_kernel fails as it must: $$(grep -m1 'FAIL' $(POWER_SELFTEST_DIR)/no_kernel.log)"
	@echo "selftest: the power report fails on each bad input"
