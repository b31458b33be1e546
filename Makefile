TOP = jeannette_bin
SIGNOFF_CONFIG = signoff/$(TOP).toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

NLDM = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(NLDM)/fakeram_256x64.lib

.PHONY: all
all: gds

# A stage that fails after writing its output must not leave it behind as up to date.
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stamp file is rewritten only when the content of its inputs, or the output of its command,
# changes. Rules that depend on it therefore rerun after an edit, but not after a fresh checkout
# or a touch that leaves the content as it was.
STAMP_DIR = build/stamps
stamp = $(STAMP_DIR)/$(1).sha

define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2) && $(or $(3),true); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# STAGES
include tools/synth.mk
-include tools/layout.mk
-include tools/eco_layout.mk
-include tools/metal_eco_layout.mk
include tools/equiv.mk
include tools/sim.mk

LAYOUT_DIR ?= build/layout
PLACED_DEF ?= $(LAYOUT_DIR)/place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/place.v

# CHECKS
-include flow/checks.mk
-include tb/checks.mk
-include murphi/model.mk
-include tools/checks.mk

# The threshold-voltage share is measured on the latest netlist that the flow has written.
VT_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/place.v) $(SYNTH_NETLIST))

.PHONY: check-vt
check-vt: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py $(VT_NETLIST) --liberty $(CELL_LIBERTY) --slvt-max 28

# CLOCK ROUTING RULES
# The rule that each level's final DEF gives its clock nets, the width at which their M4 to M7
# segments are drawn, and the layers of the clk port's net.
CLOCK_RULE_LAYOUTS = build/layout build/eco/layout build/$(GRADE)/layout build/compact/layout \
  build/metal_eco/layout build/lowpower/layout

.PHONY: clock-rules
clock-rules:
	for layout in $(CLOCK_RULE_LAYOUTS); do \
	  python3 scripts/clock_rules.py $$layout/final.def --level $$layout || exit 1; \
	done

# PICTURE
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/layout.png
	cp $< doc/layout.png

# POWER SOURCES
# The grid script places the bumps over the M9 straps of the outline it is given. Sign-off reads
# them from a committed copy, which this rule refreshes after the outline changes.
.PHONY: bumps
bumps: floorplan
	{ echo "# Written by 'make bumps' from the bump map of flow/grid.tcl; it follows the outline."; \
	  cat $(LAYOUT_DIR)/bumps.toml; } > signoff/$(TOP).bumps.toml

# SIGN-OFF
.PHONY: bench early signoff
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

signoff: gds check-vt check-floorplan check-clock check-scan check-xreset check-latency
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) signoff-eco
	$(MAKE) signoff-grade
	$(MAKE) signoff-compact
	$(MAKE) signoff-metal-eco
	$(MAKE) signoff-lowpower

# ECO LEVEL
# The late change is a patch applied to a copy of the frozen sources and a layout stage on the
# frozen final database. Its checks run the frozen level's scripts on the ECO's own files.
-include eco/eco.mk
ECO_DIR = build/eco
ECO_CONFIG = signoff/$(TOP)_eco.toml
ECO_DESIGN = $(ECO_DIR)/src/design.json
ECO_RTL_FILES = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_LEVEL = SYNTH_DIR=$(ECO_DIR)/synth STAMP_DIR=$(ECO_DIR)/stamps CHECKS_DIR=$(ECO_DIR)/checks \
  RTL_FILES="$(ECO_RTL_FILES)" SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHAIN_FILE=$(ECO_LAYOUT_DIR)/scan_chains.txt \
  VT_NETLIST=$(ECO_LAYOUT_DIR)/final.v

.PHONY: eco eco-synth eco-checks eco-bench eco-ci signoff-eco
eco-synth: eco-src
	$(MAKE) synth $(ECO_LEVEL)

eco: eco-synth
	$(MAKE) eco-gds

eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco-bench

# CI applies the patch on every landing, so that it keeps applying to the frozen sources.
eco-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-ci

# The floorplan check reads the ECO's final DEF against the frozen floorplan, and its macros
# against the frozen final layout.
eco-checks: eco
	$(MAKE) check-vt check-scan check-xreset check-latency $(ECO_LEVEL)
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(ECO_LAYOUT_DIR)/final.def \
	  --frozen $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	CLOCK_DB=$(ECO_LAYOUT_DIR)/final.odb $(PNR) -exit scripts/check_clock.tcl

signoff-eco: eco-checks
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# DERIVATIVE LEVELS
# The speed grade and the compact derivative build the released function (the ECO level's
# patched copy) anew in a build folder of their own, with their own flow settings
# (flow/config_LEVEL.mk); the released levels' scripts and settings are left as they are. Both
# take the same rules, written once here with the level's make prefix and folder name:
#   PREFIX-synth, PREFIX-place, PREFIX (to GDS), PREFIX-stage STAGE=x, PREFIX-bench, PREFIX-ci,
#   PREFIX-checks and signoff-PREFIX.
# A level sets LEVEL_SOURCE_<level> (the rule that writes its design description, and with it
# LEVEL_RTL_FILES_<level> where its sources are not the ECO level's),
# LEVEL_SETTINGS_<level> (its own make settings, its synthesis folder among them) and
# LEVEL_FLOORPLAN_CHECK_<level> (its floorplan check's own arguments), and may set
# LEVEL_SDC_<level> (its flow constraints), LEVEL_CI_CHECKS_<level> and LEVEL_FINAL_CHECK_<level>
# (arguments of the floorplan check that read the final layout, which CI does not build).
level_dir = build/$(1)
level_layout = build/$(1)/layout
level_config = signoff/$(TOP)_$(1).toml
level_settings = STAMP_DIR=build/$(1)/stamps CHECKS_DIR=build/$(1)/checks RTL_FILES="$(or $(LEVEL_RTL_FILES_$(1)),$(ECO_RTL_FILES))" \
  LEVEL_CONFIG=flow/config_$(1).mk LAYOUT_DIR=build/$(1)/layout SCAN_NETLIST=build/$(1)/layout/final.v \
  SCAN_CHAIN_FILE=build/$(1)/layout/scan_chains.txt VT_NETLIST=build/$(1)/layout/final.v $(LEVEL_SETTINGS_$(1))

LEVEL_CI_CHECKS = lock,design,bench

define derivative_level
.PHONY: $(1)-synth $(1)-place $(1) $(1)-stage $(1)-bench $(1)-ci $(1)-checks signoff-$(1)
$(1)-synth: $(LEVEL_SOURCE_$(2))
	$$(MAKE) synth $$(call level_settings,$(2))

# The level takes its pins from the frozen final layout, which is built first.
$(1)-place: $(1)-synth final
	$$(MAKE) place $$(call level_settings,$(2))

$(1): $(1)-synth final
	$$(MAKE) gds $$(call level_settings,$(2))

# One stage of the level and those before it, while working: make $(1)-stage STAGE=cts
$(1)-stage: $(1)-synth final
	$$(MAKE) $$(STAGE) $$(call level_settings,$(2))

$(1)-bench: $(LEVEL_SOURCE_$(2))
	signoff run $$(call level_config,$(2)) --only design,bench --out build/signoff/$(1)-bench

$(1)-ci: $(LEVEL_SOURCE_$(2))
	signoff run $$(call level_config,$(2)) --only $(or $(LEVEL_CI_CHECKS_$(2)),$(LEVEL_CI_CHECKS)) --out build/signoff/$(1)-ci

# The floorplan check reads the level's placement against its own floorplan and flow settings.
$(1)-checks: $(1)
	$$(MAKE) check-vt check-scan check-xreset check-latency global-place-def $$(call level_settings,$(2))
	python3 scripts/check_floorplan.py --floorplan $$(call level_layout,$(2))/floorplan.def \
	  --placed $$(call level_layout,$(2))/place.def --config flow/config.mk flow/config_$(2).mk \
	  --lef $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS) $(LEVEL_FLOORPLAN_CHECK_$(2)) $(LEVEL_FINAL_CHECK_$(2))
	CLOCK_DB=$$(call level_layout,$(2))/route.odb FLOW_SDC=$$(or $$(LEVEL_SDC_$(2)),$$(FLOW_SDC)) $$(PNR) -exit scripts/check_clock.tcl

signoff-$(1): $(1)-checks
	signoff run $$(call level_config,$(2)) $$(SIGNOFF_FLAGS)
endef

# SPEED GRADE 1.2 GHZ
# The released function at a 0.833 ns clock in the frozen footprint, with its own constraints
# and synthesis. Its design description is the ECO level's, with the clock at the grade's
# period, so that the bench runs at it, and with the grade's flow settings and constraints.
GRADE = 1200mhz
GRADE_DIR = build/$(GRADE)
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_SDC = constraints/$(TOP)_$(GRADE).flow.sdc
LEVEL_SDC_$(GRADE) = $(GRADE_SDC)
LEVEL_SOURCE_$(GRADE) = grade-src
LEVEL_SETTINGS_$(GRADE) = SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=$(GRADE_SDC) FLOW_SDC=$(GRADE_SDC) \
  DESIGN_NETLIST=$(GRADE_DIR)/synth/$(TOP).synth.v
# Its SRAMs keep the frozen final layout's places and orientations.
LEVEL_FLOORPLAN_CHECK_$(GRADE) = --frozen $(LAYOUT_DIR)/final.def

.PHONY: grade-src
grade-src: eco-src
	mkdir -p $(GRADE_DIR)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}]; \
	  design["flow"] = {"config": "flow/config_$(GRADE).mk", "sdc": ["constraints/$(TOP)_$(GRADE).func.sdc"]}; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN) $(GRADE_DESIGN)

$(eval $(call derivative_level,grade,$(GRADE)))

# COMPACT DERIVATIVE
# The released function at 1.0 GHz on a smaller die. Its design description and constraints are
# the ECO level's, so its bench is the ECO level's and CI runs only the lock and design checks on
# it; its synthesis, in a folder of its own, is the ECO level's run again. Its floorplan check also holds the outline, pin spans and region
# densities at global placement that the specification gives, and the spare-cell islands at
# placement. The level's checks count the islands again in the final layout, since a stage after
# placement may resize or remove a spare flop, which carries no dont-touch.
COMPACT_DIR = build/compact
LEVEL_SOURCE_compact = eco-src
LEVEL_CI_CHECKS_compact = lock,design
LEVEL_SETTINGS_compact = SYNTH_DIR=$(COMPACT_DIR)/synth DESIGN_NETLIST=$(COMPACT_DIR)/synth/$(TOP).synth.v
LEVEL_FLOORPLAN_CHECK_compact = --utilization-target 0.676 --global-placed $(COMPACT_DIR)/layout/global_place.def \
  --spare-islands 36
LEVEL_FINAL_CHECK_compact = --spares-final $(COMPACT_DIR)/layout/final.def

$(eval $(call derivative_level,compact,compact))

# The compact level's bump map follows its outline; sign-off reads it from a committed copy.
.PHONY: compact-bumps
compact-bumps:
	$(MAKE) floorplan $(call level_settings,compact)
	{ echo "# Written by 'make compact-bumps' from the bump map of flow/grid.tcl on the compact outline."; \
	  cat $(COMPACT_DIR)/layout/bumps.toml; } > signoff/$(TOP)_compact.bumps.toml

# LOW-POWER LEVEL
# The released function with the power recovery's RTL changes, laid out anew in the frozen
# footprint at 1.0 GHz. Its sources are a copy of the frozen ones with the trace group's patch and
# the recovery's patch applied in that order. The patch changes RTL alone: the rule fails unless
# the copy's bench, cases and model are the ECO level's, byte for byte.
LOWPOWER_DIR = build/lowpower
LOWPOWER_SRC = $(LOWPOWER_DIR)/src
LOWPOWER_PATCH = power_recovery/load_enables.patch
LOWPOWER_DESIGN = $(LOWPOWER_SRC)/design.json
LEVEL_SOURCE_lowpower = lowpower-src
LEVEL_RTL_FILES_lowpower = $$(python3 -c "import json; print(' '.join(json.load(open('$(LOWPOWER_DESIGN)'))['files']))")
# A gate costs about 1.0 uW on every cycle (0.55 uW in the cell, 0.45 uW of leaf net) against 1.65 uW
# for a register clocked every cycle, so two bits that idle half the time pay for their gate. A
# bank of up to 64 bits, one record word, shares a gate, and the tree builder buffers behind it.
LEVEL_SETTINGS_lowpower = SYNTH_DIR=$(LOWPOWER_DIR)/synth DESIGN_NETLIST=$(LOWPOWER_DIR)/synth/$(TOP).synth.v \
  CLOCK_GATE_MIN_BITS=2 CLOCK_GATE_MAX_BITS=64
LEVEL_FLOORPLAN_CHECK_lowpower = --frozen $(LAYOUT_DIR)/final.def --utilization-target 0.530

.PHONY: lowpower-src
lowpower-src: eco-src
	$(call patched_sources,$(LOWPOWER_SRC),$(ECO_PATCH) $(LOWPOWER_PATCH))
	diff -r $(ECO_SRC)/tb $(LOWPOWER_SRC)/tb
	diff -r $(ECO_SRC)/tests/cases $(LOWPOWER_SRC)/tests/cases
	diff -r $(ECO_SRC)/model $(LOWPOWER_SRC)/model
	diff -r $(ECO_SRC)/models $(LOWPOWER_SRC)/models
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["flow"] = {"config": "flow/config_lowpower.mk", "sdc": ["constraints/$(TOP).func.sdc"]}; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(LOWPOWER_DESIGN)

$(eval $(call derivative_level,lowpower,lowpower))

# Each clock gate's enable slack at SS on the routed database, against the gate's own clock.
.PHONY: lowpower-gates
lowpower-gates:
	GATE_DB=$(LOWPOWER_DIR)/layout/route.odb $(PNR) -exit flow/gate_enables.tcl > $(LOWPOWER_DIR)/layout/gate_enables.log 2>&1
	grep -E '^GATE' $(LOWPOWER_DIR)/layout/gate_enables.log

# The logic power by part and by unit, from a level's sign-off run: make power-breakdown-eco
.PHONY: power-breakdown-eco power-breakdown-lowpower
power-breakdown-eco power-breakdown-lowpower: power-breakdown-%:
	python3 scripts/power_breakdown.py build/signoff/$(TOP)_$*/report.json build/signoff/$(TOP)_$*/power/instances.tsv \
	  build/signoff/$(TOP)_$*/layout/final.v --json build/signoff/$(TOP)_$*/power/breakdown.json

# The two RTL copies run side by side and are compared at the ports, cycle by cycle.
include tests/port_compare/port_compare.mk

# METAL-ONLY ECO LEVEL
# The stall-accounting change is made in metal alone on the compact level's routed final database,
# by rewiring spare cells that its layout placed. The patched copy of the sources is written by
# eco/eco.mk, and sign-off proves the ECO's netlist equal to the synthesis of that copy. The
# checks run the released scripts on the ECO's own files against the compact level's, whose scan
# chains the ECO leaves as they are.
METAL_ECO_DIR = build/metal_eco
METAL_ECO_LAYOUT_DIR ?= $(METAL_ECO_DIR)/layout
METAL_ECO_CONFIG = signoff/$(TOP)_metal_eco.toml
METAL_ECO_DESIGN = $(METAL_ECO_SRC)/design.json
METAL_ECO_RTL_FILES = $$(python3 -c "import json; print(' '.join(json.load(open('$(METAL_ECO_DESIGN)'))['files']))")
METAL_ECO_LEVEL = SYNTH_DIR=$(METAL_ECO_DIR)/synth STAMP_DIR=$(METAL_ECO_DIR)/stamps CHECKS_DIR=$(METAL_ECO_DIR)/checks \
  RTL_FILES="$(METAL_ECO_RTL_FILES)" SCAN_NETLIST=$(METAL_ECO_LAYOUT_DIR)/final.v \
  SCAN_CHAIN_FILE=$(COMPACT_DIR)/layout/scan_chains.txt VT_NETLIST=$(METAL_ECO_LAYOUT_DIR)/final.v

# The floorplan check holds the ECO's final DEF to the compact level's floorplan, settings and
# arguments, less its global placement, and its SRAMs to the compact final layout. It counts the
# spare cells again: the ECO connects the cells that it takes but removes none, so every island
# keeps its whole mix.
METAL_ECO_FLOORPLAN_CHECK = $(filter-out --global-placed %/global_place.def,$(LEVEL_FLOORPLAN_CHECK_compact)) \
  --frozen $(COMPACT_DIR)/layout/final.def --spares-final $(METAL_ECO_LAYOUT_DIR)/final.def

.PHONY: metal-eco metal-eco-synth metal-eco-checks metal-eco-bench metal-eco-ci signoff-metal-eco
metal-eco-synth: metal-eco-src
	$(MAKE) synth $(METAL_ECO_LEVEL)

metal-eco: compact metal-eco-synth
	$(MAKE) metal-eco-layout

metal-eco-bench: metal-eco-src
	signoff run $(METAL_ECO_CONFIG) --only design,bench --out build/signoff/metal-eco-bench

metal-eco-ci: metal-eco-src
	signoff run $(METAL_ECO_CONFIG) --only lock,design,bench --out build/signoff/metal-eco-ci

metal-eco-checks: metal-eco
	$(MAKE) check-vt check-scan check-xreset check-latency $(METAL_ECO_LEVEL)
	python3 scripts/check_floorplan.py --floorplan $(COMPACT_DIR)/layout/floorplan.def \
	  --placed $(METAL_ECO_LAYOUT_DIR)/final.def --config flow/config.mk flow/config_compact.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(METAL_ECO_FLOORPLAN_CHECK)
	CLOCK_DB=$(METAL_ECO_LAYOUT_DIR)/final.odb $(PNR) -exit scripts/check_clock.tcl

signoff-metal-eco: metal-eco-checks
	signoff run $(METAL_ECO_CONFIG) $(SIGNOFF_FLAGS)

# The integration notes list the islands and the cells that the ECO has taken, from its final DEF.
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py $(METAL_ECO_LAYOUT_DIR)/final.def --rst doc/spare_cells.rst --command "make spare-table"

# CI
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci:
	bash scripts/ci_steps.sh

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci

# CI also places the compact level and holds that placement to the compact floorplan check, with
# the arguments that compact-checks gives it, and to the early sign-off checks.
.PHONY: compact-floorplan-check compact-early
compact-floorplan-check: compact-place
	$(MAKE) global-place-def $(call level_settings,compact)
	python3 scripts/check_floorplan.py --floorplan $(COMPACT_DIR)/layout/floorplan.def \
	  --placed $(COMPACT_DIR)/layout/place.def --config flow/config.mk flow/config_compact.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LEVEL_FLOORPLAN_CHECK_compact)

compact-early: compact-place
	signoff run $(call level_config,compact) --early $(COMPACT_DIR)/layout/place.def --out build/signoff/compact-early

# The levels that CI does not place are held to their constraints on their synthesized netlists.
.PHONY: eco-early grade-early metal-eco-early lowpower-early
eco-early: eco-synth
	signoff run $(ECO_CONFIG) --early $(ECO_DIR)/synth/$(TOP).synth.v --out build/signoff/eco-early

grade-early: grade-synth
	signoff run $(call level_config,$(GRADE)) --early $(GRADE_DIR)/synth/$(TOP).synth.v --out build/signoff/grade-early

metal-eco-early: metal-eco-synth
	signoff run $(METAL_ECO_CONFIG) --early $(METAL_ECO_DIR)/synth/$(TOP).synth.v --out build/signoff/metal-eco-early

lowpower-early: lowpower-synth
	signoff run $(call level_config,lowpower) --early $(LOWPOWER_DIR)/synth/$(TOP).synth.v --out build/signoff/lowpower-early
