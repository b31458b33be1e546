PNR ?= openroad

.PHONY: check-floorplan check-clock
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-clock: route
	CLOCK_DB=$(LAYOUT_DIR)/route.odb $(PNR) -exit scripts/check_clock.tcl
