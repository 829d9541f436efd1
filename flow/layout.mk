# Layout stages

LAYOUT_DIR ?= build/layout
LAYOUT_STAMPS ?= build/stamps
LAYOUT_THREADS := 6
LAYOUT_NETLIST ?= build/synth/dgr.v
LAYOUT_SDC ?= constraints/dgr_func.sdc
LAYOUT_LIMITS ?= signoff/$(if $(NAME),$(NAME),dgr).limits.toml
OPENROAD ?= openroad
SPARES ?= 1
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) LAYOUT_DIR=$(LAYOUT_DIR) \
  LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
  PLACE_ARGS="$(PLACE_ARGS)" \
  GRADE_SETTINGS=$(GRADE_SETTINGS) SPARES=$(SPARES)
IMAGE_ENV = QT_QPA_PLATFORM=offscreen

# Equivalence takes the stitched netlist once placement has written it.
ifneq ($(wildcard $(LAYOUT_DIR)/3_place.v),)
LAST_NETLIST := $(LAYOUT_DIR)/3_place.v
endif

CLEAN_DIRS += $(LAYOUT_DIR) $(LAYOUT_STAMPS)/floorplan.sha $(LAYOUT_STAMPS)/pdn.sha \
  $(LAYOUT_STAMPS)/place.sha

.PHONY: floorplan pdn place layout-image floorplan-check floorplan-check-bad

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

# Run one stage
# Each stage reads the database of the one before and writes its own
# database, DEF and log. A stamp holds the hash of its inputs, so a stage is
# redone only when one of them changed.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(basename $(@F)) on $(LAYOUT_THREADS) threads, log in $(LAYOUT_DIR)/$(basename $(@F)).log"
	@$(LAYOUT_ENV) $(ROUTER) -exit $(1) > $(LAYOUT_DIR)/$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(basename $(@F)).log; exit 1; }
endef

$(LAYOUT_STAMPS)/floorplan.sha: STAMP_SETTINGS = $(ROUTER) $(LAYOUT_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/settings.tcl $(GRADE_SETTINGS) flow/floorplan.tcl \
  flow/scan_replace.tcl views/dgr.lef FORCE
	$(content_stamp)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	$(call layout_stage,flow/floorplan.tcl)
	@grep -E '^(core|cell area|replaced|added)' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_STAMPS)/pdn.sha: STAMP_SETTINGS = $(ROUTER) $(LAYOUT_THREADS) $(HOLD_REPAIR_ARGS)
$(LAYOUT_STAMPS)/pdn.sha: $(LAYOUT_DIR)/1_floorplan.odb flow/settings.tcl $(GRADE_SETTINGS) flow/pdn.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_STAMPS)/pdn.sha
	$(call layout_stage,flow/pdn.tcl)

$(LAYOUT_STAMPS)/place.sha: STAMP_SETTINGS = $(ROUTER) $(LAYOUT_THREADS) $(HOLD_REPAIR_ARGS) SPARES=$(SPARES) $(PLACE_ARGS)
$(LAYOUT_STAMPS)/place.sha: $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) flow/settings.tcl $(GRADE_SETTINGS) flow/place.tcl \
  flow/spares.tcl flow/scan_stitch.tcl flow/clock_regions.tcl FORCE
	$(content_stamp)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_STAMPS)/place.sha
	$(call layout_stage,flow/place.tcl)
	@grep -E '^(spares|chain|scan enable|worst slack|tns|Design area)' $(LAYOUT_DIR)/3_place.log

$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.odb ;
$(LAYOUT_DIR)/2_pdn.def: $(LAYOUT_DIR)/2_pdn.odb ;
$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(LAYOUT_DIR)/3_place.odb ;

# Picture of the placed block
layout-image: $(LAYOUT_DIR)/3_place.png

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.def scripts/layout_image.tcl
	@$(LAYOUT_ENV) $(IMAGE_ENV) $(OPENROAD) -exit scripts/layout_image.tcl > $(LAYOUT_DIR)/image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/image.log; exit 1; }
	@echo "layout: picture in $@"

# Floorplan and scan check
floorplan-check: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/1_floorplan.def
	@$(LAYOUT_ENV) CHECK_LIMITS=$(LAYOUT_LIMITS) $(OPENROAD) -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks its rules.
floorplan-check-bad:
	@if $(LAYOUT_ENV) CHECK_PLACED_DEF=tests/cases/bad_floorplan.def \
	    CHECK_FLOORPLAN_DEF=tests/cases/bad_floorplan.def \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl; then \
	  echo "floorplan-check-bad: the check passed a bad floorplan"; exit 1; \
	else echo "floorplan-check-bad: failed as expected"; fi
