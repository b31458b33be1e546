include flow/config.mk

PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export HOOK_DIR = tools/hooks

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/parasitics.tcl flow/macros.tcl \
  flow/taps.tcl flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl flow/config.mk
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/legality.tcl

# The timer only warns when a constraint names an object, clock or list that matches nothing.
# Each stage fails on those warnings in its log, so the SDC is read strictly.
SDC_UNMATCHED = STA-(0138|0349|0351|0354|0361|0363|0366|0471|3399)

define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(LAYOUT_DIR)/$(1).log || \
	  { echo "layout: $(1) read constraints that match nothing"; exit 1; }
endef

$(LAYOUT_DIR)/floorplan.odb: $(DESIGN_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS)
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(PLACE_SCRIPTS)
	$(call run_stage,place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb flow/cts.tcl $(HOOK_DIR)/cts_options.tcl
	$(call run_stage,cts)

$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb flow/grt.tcl
	$(call run_stage,grt)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/grt.odb flow/route.tcl $(HOOK_DIR)/route_repair.tcl
	$(call run_stage,route)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/route.odb flow/final.tcl
	$(call run_stage,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	GDS_DEF=$(LAYOUT_DIR)/final.def GDS_FILE=$@ klayout -zz -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail $(LAYOUT_DIR)/gds.log; exit 1; }

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 klayout -zz -r flow/picture.py

# CHECKS ON ANOTHER LAYOUT
# The placement stage runs these checks itself. This target runs them on any placed database or
# DEF and constraint file, such as a damaged copy.
export CHECK_LAYOUT ?= $(LAYOUT_DIR)/place.odb
export CHECK_SDC ?= $(FLOW_SDC)

.PHONY: check-placed
check-placed:
	$(call run_stage,check_placed)

# HAND-OFF
# Each corner's timing view is written in a session of its own, from the functional constraints
# without set_driving_cell, which the view would otherwise count into every arc.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work

define handoff_corner
	@echo "hand-off: $(1) corner"
	@HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_SDC=$(HANDOFF_WORK)/$(TOP).model.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(HANDOFF_WORK)/$(1).log || \
	  { echo "hand-off: the $(1) session read constraints that match nothing"; exit 1; }
endef

.PHONY: handoff
handoff: $(LAYOUT_DIR)/final.gds
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	@grep -v '^set_driving_cell' constraints/$(TOP).func.sdc > $(HANDOFF_WORK)/$(TOP).model.sdc
	$(call handoff_corner,slow,$(SLOW_LIBS))
	$(call handoff_corner,typical,$(TYPICAL_LIBS))
	$(call handoff_corner,fast,$(FAST_LIBS))
	@cp $(LAYOUT_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	@cp $(LAYOUT_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	@cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

.PHONY: floorplan place cts grt route final gds layout-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_DIR)/layout.png
