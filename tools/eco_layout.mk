# ECO LAYOUT
# The late change is a stage of its own on the frozen final database and chain order. Its folder
# takes the frozen level's file names, so that the same checks and views read either level.
ECO_LAYOUT_DIR ?= build/eco/layout
ECO_TRACE_BITS = eco/trace_bits.txt

$(eval $(call content_stamp,eco,flow/eco.tcl $(ECO_TRACE_BITS) $(HOOK_DIR)/route_repair.tcl))

$(ECO_LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.txt $(call stamp,eco)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "layout: eco"
	@ECO_START_DB=$(LAYOUT_DIR)/final.odb ECO_START_CHAINS=$(LAYOUT_DIR)/scan_chains.txt ECO_TRACE_BITS=$(ECO_TRACE_BITS) \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(PNR_RUN) flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || \
	  { tail -30 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(ECO_LAYOUT_DIR)/eco.log || \
	  { echo "layout: eco read constraints that match nothing"; exit 1; }
	@grep "^ECO:" $(ECO_LAYOUT_DIR)/eco.log

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.odb $(call stamp,gds)
	GDS_DEF=$(ECO_LAYOUT_DIR)/final.def GDS_FILE=$@ klayout -zz -r flow/gds.py > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || \
	  { tail $(ECO_LAYOUT_DIR)/gds.log; exit 1; }

# The ECO's cells are drawn in red, over the whole block and zoomed on the trace logic.
ECO_CELLS = ^eco_
ECO_TRACE_LOGIC = ^eco_trace_(join|pair|select|active|spare)

$(ECO_LAYOUT_DIR)/layout.png: $(ECO_LAYOUT_DIR)/final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_HIGHLIGHT="$(ECO_CELLS)" klayout -zz -r flow/picture.py

$(ECO_LAYOUT_DIR)/eco_area.png: $(ECO_LAYOUT_DIR)/final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_HIGHLIGHT="$(ECO_CELLS)" PICTURE_ZOOM="$(ECO_TRACE_LOGIC)" \
	  klayout -zz -r flow/picture.py

.PHONY: eco-layout eco-gds eco-pictures
eco-layout: $(ECO_LAYOUT_DIR)/final.odb
eco-gds: $(ECO_LAYOUT_DIR)/final.gds
eco-pictures: $(ECO_LAYOUT_DIR)/layout.png $(ECO_LAYOUT_DIR)/eco_area.png
