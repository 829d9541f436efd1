# Tool commands and settings

THREADS := 4
FLOW_HOME ?= /opt/orfs/flow

# libraries at SS, LVT before SLVT, the SRAM last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
LIBS := $(CELL_LIBS) $(SRAM_LIB)

# kit cells that the RTL instantiates, declared by the simulation models
KIT_CELLS := ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L fakeram_256x64

# lint
LINT = gatesyn lint --top dgr --rules chip --no-latches --no-async --rising-only --no-three-state \
  --threads $(THREADS) $(addprefix --ours ,$(CELL_MODELS)) $(addprefix --blackbox ,$(KIT_CELLS))

# synthesis: OUT_DIR THREADS LANES SDC "LIBERTY FILES" SOURCES..
SYNTH = gatesyn tools/synth.tcl

# equivalence: NETLIST STAGES OUT_DIR THREADS LANES "LIBERTY FILES" SOURCES..
EQUIV = tools/equiv.sh

# register-by-register equivalence of two versions of the scheduler:
# OUT_DIR THREADS "LIBERTY FILES" REFERENCE_DIR CANDIDATE_DIR
EQUIV_SCHEDULER = tools/equiv_scheduler.sh

# simulation: the top and its sources follow
SIM = poppy sim --threads $(THREADS) --seed 1

# gate-level simulation from X with the kit's cell models: the sources follow
NETLIST_SIM = poppy sim --threads $(THREADS) --seed 1 -nospecify

# option of the simulator that dumps every net of the design to the file that follows
SIM_DUMP = -vcd

# simulation from a start state of the design drawn with seed N, or of all ones for N = ones
SIM_START = $(SIM) --two-state-module dgr --two-state=$(if $(filter ones,$(1)),1,random:$(1))

# place and route
ROUTER = laypnr
# The router's hold repair also pads ends that meet the margin narrowly, which cost over a
# thousand buffers in a post-route pass that had two ends to mend.
HOLD_REPAIR_ARGS = -hold_missed_only
# Global placement's seed; the flow's own is 1, the placer's default.
PLACE_SEED ?= 1
PLACE_ARGS = -random_seed $(PLACE_SEED)
# timing settings of the session that writes the hand-off views' timing models
VIEWS_TIMING := tools/views_timing.tcl

# versions that stamp each stage
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>&1 | head -1)
SIM_VERSION := $(shell poppy --version 2>&1 | head -1)
