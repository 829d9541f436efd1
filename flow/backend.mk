# Clock tree to hand-off

BACKEND_THREADS := $(THREADS)
VIEWS_DIR ?= build/views
VIEWS_STAMP ?= $(LAYOUT_STAMPS)/views.sha
# constraints that the views are timed with and carry; a change may add its own
VIEWS_SDC ?= $(LAYOUT_SDC)
VIEWS_SHIFT_SDC ?= $(LAYOUT_SHIFT_SDC)
# routed database of the hand-off views
VIEWS_DB ?= $(LAYOUT_DIR)/6_eco.odb
VIEWS_GDS = $(VIEWS_DB:.odb=.gds)
VIEWS_SPEF = $(VIEWS_DB:.odb=.spef)
VIEWS_DEF = $(VIEWS_DB:.odb=.def)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,dgr.gds dgr.lef dgr.v dgr_func.sdc dgr_shift.sdc \
  dgr_ss.lib dgr_ff.lib dgr_ss.spef dgr_ff.spef)
LAYOUT_SHIFT_SDC ?= constraints/dgr_shift.sdc
PYTHON_EXE ?= python3
BACKEND_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(BACKEND_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
  GRADE_SETTINGS=$(GRADE_SETTINGS) \
  LAYOUT_SHIFT_SDC=$(LAYOUT_SHIFT_SDC) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

# The GDS merge reads the same physical views as flow/settings.tcl.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The SRAM model has no layout, so it is streamed as its outline.
GDS_ABSTRACTS := fakeram_256x64
MERGE_GDS = $(PYTHON_EXE) scripts/merge_gds.py $(addprefix --lef ,$(GDS_LEFS)) \
  $(addprefix --gds ,$(GDS_CELLS)) $(addprefix --abstract ,$(GDS_ABSTRACTS)) --top dgr

# Equivalence takes the routed netlist once the post-route repair has written it.
ifneq ($(wildcard $(LAYOUT_DIR)/6_eco.v),)
LAST_NETLIST := $(LAYOUT_DIR)/6_eco.v
endif

CLEAN_DIRS += $(VIEWS_DIR) $(LAYOUT_STAMPS)/cts.sha $(LAYOUT_STAMPS)/route.sha \
  $(LAYOUT_STAMPS)/finish.sha $(LAYOUT_STAMPS)/gds.sha $(LAYOUT_STAMPS)/views.sha \
  $(LAYOUT_STAMPS)/eco.sha $(LAYOUT_STAMPS)/eco_gds.sha $(LAYOUT_STAMPS)/final_spef.sha \
  $(LAYOUT_STAMPS)/eco_spef.sha

.PHONY: cts route finish gds views eco

cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
finish: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
views: $(VIEWS_FILES)
	@ls $(VIEWS_FILES) | sed 's/^/views: /'
eco: $(LAYOUT_DIR)/6_eco.gds $(LAYOUT_DIR)/6_eco.spef

# Run one stage
define backend_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(2) on $(BACKEND_THREADS) threads, log in $(LAYOUT_DIR)/$(2).log"
	@$(BACKEND_ENV) $(ROUTER) -exit $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

# clock tree
$(LAYOUT_STAMPS)/cts.sha: STAMP_SETTINGS = $(ROUTER) $(BACKEND_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/cts.sha: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  flow/settings.tcl $(GRADE_SETTINGS) flow/cts.tcl flow/clock_structure.tcl flow/clock_regions.tcl \
  flow/scan_order.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_STAMPS)/cts.sha
	$(call backend_stage,flow/cts.tcl,4_cts)
	@grep -E '^(port registers|worst slack|tns|clock (region|insertion|structure)|bus crossing|scan joins)|CTS-0901' $(LAYOUT_DIR)/4_cts.log

# routing
$(LAYOUT_STAMPS)/route.sha: STAMP_SETTINGS = $(ROUTER) $(BACKEND_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/route.sha: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  flow/settings.tcl $(GRADE_SETTINGS) flow/route.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_STAMPS)/route.sha
	$(call backend_stage,flow/route.tcl,5_route)
	@grep -m1 GRT-9038 $(LAYOUT_DIR)/5_route.log
	@grep -E 'GRT-9011|DRT-9910|^(worst slack|tns)' $(LAYOUT_DIR)/5_route.log
	@grep 'Number of violations' $(LAYOUT_DIR)/5_route.log | tail -1

# fill, final database and timing
$(LAYOUT_STAMPS)/finish.sha: STAMP_SETTINGS = $(ROUTER) $(BACKEND_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/finish.sha: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) \
  flow/settings.tcl $(GRADE_SETTINGS) flow/finish.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_STAMPS)/finish.sha
	$(call backend_stage,flow/finish.tcl,6_final)
	@grep -E '^(rows hold|worst slack|tns)' $(LAYOUT_DIR)/6_final.log

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# Extract a routed stage with OpenROAD's extractor
define extract_stage
	@echo "extract: $(1) into $(2), log in $(basename $(2))_extract.log"
	@$(BACKEND_ENV) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) $(OPENROAD) -exit flow/extract.tcl \
	  > $(basename $(2))_extract.log 2>&1 || { tail -20 $(basename $(2))_extract.log; exit 1; }
endef

$(LAYOUT_STAMPS)/final_spef.sha: STAMP_SETTINGS = $(OPENROAD)
$(LAYOUT_STAMPS)/final_spef.sha: $(LAYOUT_DIR)/6_final.def flow/settings.tcl $(GRADE_SETTINGS) flow/extract.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_final.spef: $(LAYOUT_STAMPS)/final_spef.sha
	$(call extract_stage,$(LAYOUT_DIR)/6_final.def,$@)

# GDS
$(LAYOUT_STAMPS)/gds.sha: STAMP_SETTINGS = $(MERGE_GDS)
$(LAYOUT_STAMPS)/gds.sha: $(LAYOUT_DIR)/6_final.def scripts/merge_gds.py FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_STAMPS)/gds.sha
	@echo "gds: $@"
	@$(MERGE_GDS) --def $(LAYOUT_DIR)/6_final.def --out $@ > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@grep '^merge_gds' $(LAYOUT_DIR)/6_final_gds.log

# hand-off views
# The views read one routed database, the frozen flow's or the ECO's, with its GDS beside it.
$(VIEWS_STAMP): STAMP_SETTINGS = $(ROUTER) $(VIEWS_DB)
$(VIEWS_STAMP): $(VIEWS_DB) $(VIEWS_GDS) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SHIFT_SDC) \
  flow/settings.tcl $(GRADE_SETTINGS) flow/views.tcl $(VIEWS_TIMING) FORCE
	$(content_stamp)

# Write the SS views
# The SS session writes the abstract and the netlist as well.
$(VIEWS_DIR)/dgr_ss.lib: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@echo "views: SS from $(VIEWS_DB), log in $(VIEWS_DIR)/views_ss.log"
	@$(BACKEND_ENV) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_SHIFT_SDC=$(VIEWS_SHIFT_SDC) VIEW_CORNER=SS \
	  VIEW_SPEF=$(VIEWS_SPEF) VIEW_TIMING_TCL=$(VIEWS_TIMING) $(ROUTER) -exit flow/views.tcl \
	  > $(VIEWS_DIR)/views_ss.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_ss.log; exit 1; }

$(VIEWS_DIR)/dgr.lef $(VIEWS_DIR)/dgr.v: $(VIEWS_DIR)/dgr_ss.lib ;

# Write the FF views
$(VIEWS_DIR)/dgr_ff.lib: $(VIEWS_DIR)/dgr_ss.lib
	@echo "views: FF from $(VIEWS_DB), log in $(VIEWS_DIR)/views_ff.log"
	@$(BACKEND_ENV) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_SHIFT_SDC=$(VIEWS_SHIFT_SDC) VIEW_CORNER=FF \
	  VIEW_SPEF=$(VIEWS_SPEF) VIEW_TIMING_TCL=$(VIEWS_TIMING) $(ROUTER) -exit flow/views.tcl \
	  > $(VIEWS_DIR)/views_ff.log 2>&1 || { tail -20 $(VIEWS_DIR)/views_ff.log; exit 1; }

# Copy the extraction for each corner
# The kit's extraction rules hold one process corner, so both files carry the same extraction.
$(VIEWS_DIR)/dgr_ss.spef $(VIEWS_DIR)/dgr_ff.spef: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@cp $(VIEWS_SPEF) $@

$(VIEWS_DIR)/dgr.gds: $(VIEWS_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/dgr_func.sdc: $(VIEWS_SDC)
	@mkdir -p $(VIEWS_DIR)
	@cp $< $@

$(VIEWS_DIR)/dgr_shift.sdc: $(VIEWS_SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	@cp $< $@

# timing ECO on the routed database
$(LAYOUT_STAMPS)/eco.sha: STAMP_SETTINGS = $(ROUTER) $(BACKEND_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/eco.sha: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef $(LAYOUT_SDC) \
  $(LAYOUT_SHIFT_SDC) flow/settings.tcl $(GRADE_SETTINGS) flow/eco.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_STAMPS)/eco.sha
	$(call backend_stage,flow/eco.tcl,6_eco)
	@grep -E '^(ECO:|worst slack|tns)' $(LAYOUT_DIR)/6_eco.log

$(LAYOUT_DIR)/6_eco.def $(LAYOUT_DIR)/6_eco.v: $(LAYOUT_DIR)/6_eco.odb ;

$(LAYOUT_STAMPS)/eco_spef.sha: STAMP_SETTINGS = $(OPENROAD)
$(LAYOUT_STAMPS)/eco_spef.sha: $(LAYOUT_DIR)/6_eco.def flow/settings.tcl $(GRADE_SETTINGS) flow/extract.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_eco.spef: $(LAYOUT_STAMPS)/eco_spef.sha
	$(call extract_stage,$(LAYOUT_DIR)/6_eco.def,$@)

$(LAYOUT_STAMPS)/eco_gds.sha: STAMP_SETTINGS = $(MERGE_GDS)
$(LAYOUT_STAMPS)/eco_gds.sha: $(LAYOUT_DIR)/6_eco.def scripts/merge_gds.py FORCE
	$(content_stamp)

$(LAYOUT_DIR)/6_eco.gds: $(LAYOUT_STAMPS)/eco_gds.sha
	@echo "gds: $@"
	@$(MERGE_GDS) --def $(LAYOUT_DIR)/6_eco.def --out $@ > $(LAYOUT_DIR)/6_eco_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_eco_gds.log; exit 1; }
	@grep '^merge_gds' $(LAYOUT_DIR)/6_eco_gds.log
