include flow/config.mk

PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export HOOK_DIR = tools/hooks

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/parasitics.tcl flow/macros.tcl \
  flow/taps.tcl flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl flow/config.mk
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl

define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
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

.PHONY: floorplan place cts grt route final gds layout-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_DIR)/layout.png
