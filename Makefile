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

# SPEED GRADE 1.2 GHZ
# The released function (the ECO level's patched copy) at a 0.833 ns clock in the frozen
# footprint. It has its own constraints, flow settings and build folder; the released levels'
# scripts and settings are left as they are.
GRADE = 1200mhz
GRADE_DIR = build/$(GRADE)
GRADE_CONFIG = signoff/$(TOP)_$(GRADE).toml
GRADE_DESIGN = $(GRADE_DIR)/design.json
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_SDC = constraints/$(TOP)_$(GRADE).flow.sdc
GRADE_LEVEL = SYNTH_DIR=$(GRADE_DIR)/synth STAMP_DIR=$(GRADE_DIR)/stamps CHECKS_DIR=$(GRADE_DIR)/checks \
  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC) FLOW_SDC=$(GRADE_SDC) LEVEL_CONFIG=flow/config_$(GRADE).mk \
  DESIGN_NETLIST=$(GRADE_DIR)/synth/$(TOP).synth.v LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
  SCAN_NETLIST=$(GRADE_LAYOUT_DIR)/final.v SCAN_CHAIN_FILE=$(GRADE_LAYOUT_DIR)/scan_chains.txt \
  VT_NETLIST=$(GRADE_LAYOUT_DIR)/final.v

# The grade's design description is the ECO level's, with the clock at the grade's period, so
# that the bench runs at it, and with the grade's flow settings and constraints.
.PHONY: grade-src
grade-src: eco-src
	mkdir -p $(GRADE_DIR)
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["clocks"] = [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}]; \
	  design["flow"] = {"config": "flow/config_$(GRADE).mk", "sdc": ["constraints/$(TOP)_$(GRADE).func.sdc"]}; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_DESIGN) $(GRADE_DESIGN)

.PHONY: grade-synth grade-place grade grade-stage grade-bench grade-ci grade-checks signoff-grade
grade-synth: grade-src
	$(MAKE) synth $(GRADE_LEVEL)

# The grade's floorplan takes its pins from the frozen final layout, which is built first.
grade-place: grade-synth final
	$(MAKE) place $(GRADE_LEVEL)

grade: grade-synth final
	$(MAKE) gds $(GRADE_LEVEL)

# One stage of the grade and those before it, while working: make grade-stage STAGE=cts
grade-stage: grade-synth final
	$(MAKE) $(STAGE) $(GRADE_LEVEL)

grade-bench: grade-src
	signoff run $(GRADE_CONFIG) --only design,bench --out build/signoff/grade-bench

grade-ci: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade-ci

# The floorplan check reads the grade's placement against its own floorplan, and its SRAMs
# against the frozen final layout, which fixes their places and orientations.
grade-checks: grade
	$(MAKE) check-vt check-scan check-xreset check-latency $(GRADE_LEVEL)
	python3 scripts/check_floorplan.py --floorplan $(GRADE_LAYOUT_DIR)/floorplan.def \
	  --placed $(GRADE_LAYOUT_DIR)/place.def --frozen $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	CLOCK_DB=$(GRADE_LAYOUT_DIR)/route.odb FLOW_SDC=$(GRADE_SDC) $(PNR) -exit scripts/check_clock.tcl

signoff-grade: grade-checks
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS)

# CI
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci:
	bash scripts/ci_steps.sh

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci
