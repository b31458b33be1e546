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

# CI
CI_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff
ci:
	bash scripts/ci_steps.sh

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci
