# METAL-ONLY ECO LAYOUT
# The stall-accounting change is wired from the compact level's spare cells on its final layout.
# The changed nets are routed in a session of their own from the DEF, with every other net held
# as special wiring, and only their wiring is spliced back, so no other wire moves. The held nets
# are written into the DEF that the route session reads.
METAL_ECO_START_DIR ?= build/compact/layout
METAL_ECO_LAYOUT_DIR ?= build/metal_eco/layout
METAL_ECO_SCRIPTS = flow/metal_eco.tcl flow/metal_eco_timing.tcl flow/metal_eco_route.tcl flow/metal_eco_final.tcl \
  scripts/def_splice.py

$(eval $(call content_stamp,metal_eco,$(METAL_ECO_SCRIPTS)))

define metal_eco_session
	@echo "layout: metal eco $(1)"
	@$(2) LAYOUT_DIR=$(METAL_ECO_LAYOUT_DIR) $(PNR_RUN) $(3) > $(METAL_ECO_LAYOUT_DIR)/$(1).log 2>&1 || \
	  { tail -30 $(METAL_ECO_LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(METAL_ECO_LAYOUT_DIR)/$(1).log || \
	  { echo "layout: metal eco $(1) read constraints that match nothing"; exit 1; }
endef

$(METAL_ECO_LAYOUT_DIR)/final.odb $(METAL_ECO_LAYOUT_DIR)/final.def $(METAL_ECO_LAYOUT_DIR)/final.v &: \
  $(METAL_ECO_START_DIR)/final.odb $(METAL_ECO_START_DIR)/final.def $(call stamp,metal_eco)
	@mkdir -p $(METAL_ECO_LAYOUT_DIR)
	$(call metal_eco_session,rewire,METAL_ECO_START_DB=$(METAL_ECO_START_DIR)/final.odb,flow/metal_eco.tcl)
	@python3 scripts/def_splice.py hold $(METAL_ECO_LAYOUT_DIR)/patched.def $(METAL_ECO_LAYOUT_DIR)/changed_nets.txt \
	  --lef $(TECH_LEF) -o $(METAL_ECO_LAYOUT_DIR)/held.def
	$(call metal_eco_session,route,METAL_ECO_HELD_DEF=$(METAL_ECO_LAYOUT_DIR)/held.def \
	  METAL_ECO_ROUTED_DEF=$(METAL_ECO_LAYOUT_DIR)/routed.def,flow/metal_eco_route.tcl)
	@python3 scripts/def_splice.py splice $(METAL_ECO_LAYOUT_DIR)/patched.def $(METAL_ECO_LAYOUT_DIR)/routed.def \
	  $(METAL_ECO_LAYOUT_DIR)/changed_nets.txt -o $(METAL_ECO_LAYOUT_DIR)/spliced.def
	$(call metal_eco_session,final,METAL_ECO_SPLICED_DEF=$(METAL_ECO_LAYOUT_DIR)/spliced.def,flow/metal_eco_final.tcl)
	@echo "layout: metal eco, wiring outside the changed nets against the start"
	@python3 scripts/def_splice.py compare $(METAL_ECO_START_DIR)/final.def $(METAL_ECO_LAYOUT_DIR)/final.def \
	  $(METAL_ECO_LAYOUT_DIR)/changed_nets.txt
	@grep -h "^ECO:" $(METAL_ECO_LAYOUT_DIR)/rewire.log $(METAL_ECO_LAYOUT_DIR)/route.log $(METAL_ECO_LAYOUT_DIR)/final.log | \
	  grep -v "ECO: estimate"

$(METAL_ECO_LAYOUT_DIR)/final.gds: $(METAL_ECO_LAYOUT_DIR)/final.odb $(call stamp,gds)
	GDS_DEF=$(METAL_ECO_LAYOUT_DIR)/final.def GDS_FILE=$@ klayout -zz -r flow/gds.py > $(METAL_ECO_LAYOUT_DIR)/gds.log 2>&1 || \
	  { tail $(METAL_ECO_LAYOUT_DIR)/gds.log; exit 1; }

# The picture zooms on the taken spares and the registers that they serve, under the changed nets.
# The spares are those that the rewiring log reports taken. The register pattern leaves out the
# tie beside status[4], whose name ends in a number.
METAL_ECO_TAKEN_CELLS = $(shell sed -n 's/^ECO: took \(spare_[0-9a-z_]*\) .*/\1/p' $(METAL_ECO_LAYOUT_DIR)/rewire.log 2>/dev/null | paste -sd'|' -)
METAL_ECO_TAKEN = ^($(METAL_ECO_TAKEN_CELLS))$$
METAL_ECO_REGISTERS = ^u_(input\.event_stalled|registers\.status\[4\]|registers\.control_enable)\$$\w*_$$

runs/metal_eco_nets.png: $(METAL_ECO_LAYOUT_DIR)/final.gds flow/picture.py
	@test -n '$(METAL_ECO_TAKEN_CELLS)' || { echo "$@: no taken spare cell in $(METAL_ECO_LAYOUT_DIR)/rewire.log"; exit 1; }
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_NETS=$(METAL_ECO_LAYOUT_DIR)/changed_nets.txt \
	  PICTURE_HIGHLIGHT='$(METAL_ECO_TAKEN)' PICTURE_MARK='$(METAL_ECO_TAKEN)|$(METAL_ECO_REGISTERS)' \
	  PICTURE_ZOOM='$(METAL_ECO_TAKEN)|$(METAL_ECO_REGISTERS)' PICTURE_ZOOM_MARGIN=3 klayout -zz -r flow/picture.py

.PHONY: metal-eco-layout metal-eco-picture
metal-eco-layout: $(METAL_ECO_LAYOUT_DIR)/final.odb $(METAL_ECO_LAYOUT_DIR)/final.gds
metal-eco-picture: runs/metal_eco_nets.png
