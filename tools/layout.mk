include flow/config.mk

PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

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

.PHONY: floorplan place
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
