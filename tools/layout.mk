include flow/config.mk

# A level of its own (the speed grade) adds a configuration that overrides settings of the flow,
# and may put a script of its own in place of a stage's script (STAGE_SCRIPT_<stage>).
ifdef LEVEL_CONFIG
include $(LEVEL_CONFIG)
endif
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)

PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export HOOK_DIR = tools/hooks

FLOORPLAN_SCRIPTS = $(call stage_script,floorplan) $(STAGE_INPUTS_floorplan) flow/libraries.tcl flow/parasitics.tcl flow/macros.tcl \
  flow/taps.tcl flow/grid.tcl flow/pins.tcl flow/scan_swap.tcl flow/config.mk $(LEVEL_CONFIG)
PLACE_SCRIPTS = $(call stage_script,place) flow/scan_stitch.tcl flow/legality.tcl $(STAGE_INPUTS_place)

# The timer only warns when a constraint names an object, clock or list that matches nothing.
# Each stage fails on those warnings in its log, so the SDC is read strictly.
SDC_UNMATCHED = STA-(0138|0349|0351|0354|0361|0363|0366|0471|3399)

define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "layout: $(1)"
	@$(PNR_RUN) $(call stage_script,$(1)) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(LAYOUT_DIR)/$(1).log || \
	  { echo "layout: $(1) read constraints that match nothing"; exit 1; }
endef

# Each stage follows the content of its scripts, not their dates, so that a fresh checkout of an
# unchanged flow leaves a built layout as it is.
$(eval $(call content_stamp,floorplan,$(FLOW_SDC) $(FLOORPLAN_SCRIPTS)))
$(eval $(call content_stamp,place,$(PLACE_SCRIPTS)))
$(eval $(call content_stamp,cts,$(call stage_script,cts) $(HOOK_DIR)/cts_options.tcl $(STAGE_INPUTS_cts),\
  echo $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN) $(SRAM_CLOCK_LEVELS_UP)))
$(eval $(call content_stamp,grt,$(call stage_script,grt) $(STAGE_INPUTS_grt)))
$(eval $(call content_stamp,route,$(call stage_script,route) $(HOOK_DIR)/route_repair.tcl $(STAGE_INPUTS_route)))
$(eval $(call content_stamp,final,$(call stage_script,final) $(STAGE_INPUTS_final)))
$(eval $(call content_stamp,gds,flow/gds.py))

$(LAYOUT_DIR)/floorplan.odb: $(DESIGN_NETLIST) $(call stamp,floorplan)
	$(call run_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(call stamp,place)
	$(call run_stage,place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(call stamp,cts)
	$(call run_stage,cts)

$(LAYOUT_DIR)/grt.odb: $(LAYOUT_DIR)/cts.odb $(call stamp,grt)
	$(call run_stage,grt)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/grt.odb $(call stamp,route)
	$(call run_stage,route)

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/route.odb $(call stamp,final)
	$(call run_stage,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb $(call stamp,gds)
	GDS_DEF=$(LAYOUT_DIR)/final.def GDS_FILE=$@ klayout -zz -r flow/gds.py > $(LAYOUT_DIR)/gds.log 2>&1 || { tail $(LAYOUT_DIR)/gds.log; exit 1; }

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 klayout -zz -r flow/picture.py

# The compact level's picture frames its spare-cell islands. Its GDS is built by make compact.
runs/compact_layout.png: build/compact/layout/final.gds flow/picture.py
	PICTURE_GDS=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 PICTURE_ISLANDS='^spare_([0-9]+)_' klayout -zz -r flow/picture.py

# The low-power level's picture. Its GDS is built by make lowpower.
runs/lowpower_layout.png: build/lowpower/layout/final.gds flow/picture.py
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
# Each level is written from its own layout folder into build/handoff/LEVEL: the frozen design
# from the main layout, the ECO, the speed grade, the compact derivative, its metal-only ECO and
# the low-power level from their own. The released levels and the derivative take the same constraints; the speed
# grade takes its own functional constraints. The derivative has its own bump map, and keeps only
# the frozen pin edges and order, since its outline is smaller. The metal-only ECO takes the
# derivative's bump map, and its pins must equal the derivative's in shape and place, so the
# derivative is written before it.
HANDOFF_LEVEL ?= frozen
HANDOFF_LAYOUT_frozen = $(LAYOUT_DIR)
HANDOFF_LAYOUT_eco = build/eco/layout
HANDOFF_LAYOUT_1200mhz = build/1200mhz/layout
HANDOFF_LAYOUT_compact = build/compact/layout
HANDOFF_LAYOUT_metal_eco = build/metal_eco/layout
HANDOFF_LAYOUT_lowpower = build/lowpower/layout
HANDOFF_LEVELS = frozen eco 1200mhz compact metal_eco lowpower
HANDOFF_LAYOUT = $(HANDOFF_LAYOUT_$(HANDOFF_LEVEL))
HANDOFF_ROOT = build/handoff
HANDOFF_OUT = $(HANDOFF_ROOT)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_BUMPS_compact = signoff/$(DESIGN_NAME)_compact.bumps.toml
HANDOFF_BUMPS_metal_eco = $(HANDOFF_BUMPS_compact)
HANDOFF_BUMPS = $(or $(HANDOFF_BUMPS_$(HANDOFF_LEVEL)),signoff/$(DESIGN_NAME).bumps.toml)
HANDOFF_PIN_COMPARE_compact = --order-only
HANDOFF_SPARES_compact = yes
HANDOFF_SPARES_metal_eco = yes
HANDOFF_PIN_BASE_metal_eco = compact
HANDOFF_PIN_BASE = $(or $(HANDOFF_PIN_BASE_$(HANDOFF_LEVEL)),frozen)
HANDOFF_SDC_func_1200mhz = constraints/$(DESIGN_NAME)_1200mhz.func.sdc
handoff_source_sdc = $(or $(HANDOFF_SDC_$(1)_$(HANDOFF_LEVEL)),constraints/$(DESIGN_NAME).$(1).sdc)

# Each corner's hand-off SDC names the reference register that the project's constraints pick at
# that corner, so port slack must be equal at both. A single SDC from the slow corner's register
# missed the fast corner's port slack by up to 15 ps at the compact level and its metal-only ECO:
# the fast corner picks another register, whose clock path shares a different part of the tree
# with each port's register, so the common-path credit differs.
PORT_SLACK_TOLERANCE = 0.5

define handoff_session
	@echo "hand-off $(HANDOFF_LEVEL): $(1)"
	@$(2) $(PNR_RUN) $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }
	@! grep -E '\[WARNING $(SDC_UNMATCHED)\]' $(HANDOFF_WORK)/$(1).log || \
	  { echo "hand-off $(HANDOFF_LEVEL): the $(1) session read constraints that match nothing"; exit 1; }
endef

# A standalone SDC for each mode and corner, with the budgets' reference register written out.
define handoff_constraints
	$(call handoff_session,sdc_$(1)_$(2),HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(3)" HANDOFF_SOURCE_SDC=$(call handoff_source_sdc,$(1)) \
	  HANDOFF_SDC=$(HANDOFF_OUT)/$(DESIGN_NAME).$(1).$(2).sdc,flow/handoff_sdc.tcl)
endef

# Port slack under the project's and the hand-off SDC, each read in a fresh session.
define handoff_port_slack
	$(call handoff_session,slack_$(1)_$(2)_$(3),HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) PORT_SLACK_LIBS="$(4)" \
	  PORT_SLACK_SPEF=$(HANDOFF_WORK)/$(1).$(2).spef PORT_SLACK_SDC=$(5) \
	  PORT_SLACK_FILE=$(HANDOFF_WORK)/slack_$(1)_$(2)_$(3).txt,flow/port_slack.tcl)
endef

define handoff_compare
	$(call handoff_port_slack,$(1),$(2),project,$(3),$(call handoff_source_sdc,$(1)))
	$(call handoff_port_slack,$(1),$(2),handoff,$(3),$(HANDOFF_OUT)/$(DESIGN_NAME).$(1).$(2).sdc)
	@echo "hand-off $(HANDOFF_LEVEL): port slack of $(1) at $(2), project against hand-off constraints"
	@python3 scripts/compare_port_slack.py $(HANDOFF_WORK)/slack_$(1)_$(2)_project.txt \
	  $(HANDOFF_WORK)/slack_$(1)_$(2)_handoff.txt --tolerance $(PORT_SLACK_TOLERANCE) \
	  > $(HANDOFF_WORK)/compare_$(1)_$(2).txt || { cat $(HANDOFF_WORK)/compare_$(1)_$(2).txt; exit 1; }
	@grep largest $(HANDOFF_WORK)/compare_$(1)_$(2).txt
endef

# Each corner's timing view is written in a session of its own, from that corner's functional
# hand-off constraints without set_driving_cell, which the view would otherwise count into every arc.
define handoff_corner
	@grep -v '^set_driving_cell' $(HANDOFF_OUT)/$(DESIGN_NAME).func.$(1).sdc > $(HANDOFF_WORK)/$(DESIGN_NAME).model.$(1).sdc
	$(call handoff_session,$(1),HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(2)" HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) \
	  HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME).model.$(1).sdc \
	  HANDOFF_BUMPS=$(HANDOFF_BUMPS),flow/handoff.tcl)
endef

.PHONY: handoff handoff-level $(addprefix handoff-,$(HANDOFF_LEVELS))
handoff:
	@for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$$level || exit 1; done

$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$*

handoff-level: $(HANDOFF_LAYOUT)/final.gds
	@test -n "$(HANDOFF_LAYOUT)" || { echo "hand-off: HANDOFF_LEVEL must be one of $(HANDOFF_LEVELS)"; exit 1; }
	@test -f $(HANDOFF_LAYOUT)/final.odb -a -f $(HANDOFF_LAYOUT)/final.v || \
	  { echo "hand-off $(HANDOFF_LEVEL): $(HANDOFF_LAYOUT) holds no final database and netlist"; exit 1; }
	@rm -rf $(HANDOFF_OUT)
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_constraints,func,slow,$(SLOW_LIBS))
	$(call handoff_constraints,func,typical,$(TYPICAL_LIBS))
	$(call handoff_constraints,func,fast,$(FAST_LIBS))
	$(call handoff_constraints,shift,slow,$(SLOW_LIBS))
	$(call handoff_constraints,shift,typical,$(TYPICAL_LIBS))
	$(call handoff_constraints,shift,fast,$(FAST_LIBS))
	$(call handoff_compare,func,slow,$(SLOW_LIBS))
	$(call handoff_compare,func,fast,$(FAST_LIBS))
	$(call handoff_compare,shift,slow,$(SLOW_LIBS))
	$(call handoff_compare,shift,fast,$(FAST_LIBS))
	$(call handoff_corner,slow,$(SLOW_LIBS))
	$(call handoff_corner,typical,$(TYPICAL_LIBS))
	$(call handoff_corner,fast,$(FAST_LIBS))
	@grep -h -E '^(SCAN|BUMPS) ' $(HANDOFF_WORK)/slow.log
	@cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_OUT)/$(DESIGN_NAME).gds
	@cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_OUT)/$(DESIGN_NAME).v
	$(if $(HANDOFF_SPARES_$(HANDOFF_LEVEL)),@python3 scripts/spare_table.py $(HANDOFF_LAYOUT)/final.def \
	  --rst $(HANDOFF_WORK)/spares.rst --csv $(HANDOFF_OUT)/$(DESIGN_NAME).spares.csv)
	@if [ $(HANDOFF_LEVEL) != frozen ]; then \
	  echo "hand-off $(HANDOFF_LEVEL): pins and pin order against the $(HANDOFF_PIN_BASE) level"; \
	  python3 scripts/compare_pins.py $(HANDOFF_ROOT)/$(HANDOFF_PIN_BASE) $(HANDOFF_OUT) --design $(DESIGN_NAME) \
	    --base $(HANDOFF_PIN_BASE) $(HANDOFF_PIN_COMPARE_$(HANDOFF_LEVEL)) || exit 1; \
	fi
	@ls -l $(HANDOFF_OUT)

# TIMING VIEW CHECK
# Each side is timed with the budgets counted from the clk edge at the port: the block from its
# layout, the view under a top of its own. Ports on clk must agree both ways. The register
# interface may only read worse in the view, which can't credit the clock path that the
# forwarded clock shares with the registers inside.
VIEW_CHECK_TOLERANCE = 10
VIEW_CHECK_CORE_PORTS = prim_,list_,trace_data,flush_req,scan_
VIEW_CHECK_REGISTER_PORTS = s_axi_araddr,s_axi_arvalid,s_axi_arready,s_axi_aw,s_axi_w,s_axi_b,s_axi_r
VIEW_CHECK_WORK = $(HANDOFF_WORK)/view_check

define view_check_corner
	$(call handoff_session,view_check/block_$(1),VIEW_CHECK_SIDE=block VIEW_CHECK_CORNER=$(1) VIEW_CHECK_LIBS="$(2)" \
	  VIEW_CHECK_WORK=$(VIEW_CHECK_WORK) VIEW_CHECK_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME).model.$(1).sdc \
	  VIEW_CHECK_SPEF=$(HANDOFF_OUT)/$(DESIGN_NAME).$(1).spef HANDOFF_LAYOUT=$(HANDOFF_LAYOUT),flow/view_check.tcl)
	$(call handoff_session,view_check/view_$(1),VIEW_CHECK_SIDE=view VIEW_CHECK_CORNER=$(1) \
	  VIEW_CHECK_WORK=$(VIEW_CHECK_WORK) VIEW_CHECK_SDC=$(HANDOFF_WORK)/$(DESIGN_NAME).model.$(1).sdc \
	  VIEW_CHECK_VIEW=$(HANDOFF_OUT)/$(DESIGN_NAME).$(1).lib,flow/view_check.tcl)
	@echo "hand-off $(HANDOFF_LEVEL): $(1) view against the block, ports on clk"
	@python3 scripts/compare_port_slack.py $(VIEW_CHECK_WORK)/view_check_block_$(1).txt \
	  $(VIEW_CHECK_WORK)/view_check_view_$(1).txt --tolerance $(VIEW_CHECK_TOLERANCE) --ports $(VIEW_CHECK_CORE_PORTS)
	@echo "hand-off $(HANDOFF_LEVEL): $(1) view against the block, register interface"
	@python3 scripts/compare_port_slack.py $(VIEW_CHECK_WORK)/view_check_block_$(1).txt \
	  $(VIEW_CHECK_WORK)/view_check_view_$(1).txt --tolerance 1 --one-sided --ports $(VIEW_CHECK_REGISTER_PORTS)
endef

.PHONY: handoff-view-check handoff-view-check-level
handoff-view-check:
	@for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-view-check-level HANDOFF_LEVEL=$$level || exit 1; done

handoff-view-check-level:
	@test -f $(HANDOFF_OUT)/$(DESIGN_NAME).slow.lib || \
	  { echo "hand-off $(HANDOFF_LEVEL): no views in $(HANDOFF_OUT); run make handoff-$(HANDOFF_LEVEL) first"; exit 1; }
	@rm -rf $(VIEW_CHECK_WORK)
	@mkdir -p $(VIEW_CHECK_WORK)
	$(call view_check_corner,slow,$(SLOW_LIBS))
	$(call view_check_corner,typical,$(TYPICAL_LIBS))
	$(call view_check_corner,fast,$(FAST_LIBS))

.PHONY: floorplan place cts grt route final gds layout-picture compact-picture lowpower-picture
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
grt: $(LAYOUT_DIR)/grt.odb
route: $(LAYOUT_DIR)/route.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
layout-picture: $(LAYOUT_DIR)/layout.png
compact-picture: runs/compact_layout.png
lowpower-picture: runs/lowpower_layout.png

# POWER ESTIMATE
# A database of any stage with the workload's activity for its netlist, timed with placement
# parasitics at the typical corner: make power-estimate ESTIMATE_DB=... ESTIMATE_ACTIVITY=...
ESTIMATE_DB ?= $(LAYOUT_DIR)/cts.odb
ESTIMATE_LOG ?= $(basename $(ESTIMATE_DB)).power.log

.PHONY: power-estimate
power-estimate:
	@test -f "$(ESTIMATE_ACTIVITY)" || { echo "power estimate: no activity file '$(ESTIMATE_ACTIVITY)'"; exit 1; }
	@ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) $(PNR_RUN) flow/power_estimate.tcl > $(ESTIMATE_LOG) 2>&1 || \
	  { tail -30 $(ESTIMATE_LOG); exit 1; }
	@grep -E '^ESTIMATE ' $(ESTIMATE_LOG)

# GLOBAL PLACEMENT AS DEF
# The floorplan check measures region densities at global placement from this DEF.
$(LAYOUT_DIR)/global_place.def: $(LAYOUT_DIR)/place.odb
	@DEF_DB=$(LAYOUT_DIR)/global_place.odb DEF_FILE=$@ $(PNR_RUN) flow/write_def.tcl > $(LAYOUT_DIR)/global_place_def.log 2>&1 || \
	  { tail -30 $(LAYOUT_DIR)/global_place_def.log; exit 1; }

.PHONY: global-place-def
global-place-def: $(LAYOUT_DIR)/global_place.def
