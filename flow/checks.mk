.PHONY: check-floorplan
check-floorplan: place
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/place.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
