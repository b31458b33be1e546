# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level below.
EQUIV_DIR = $(shell realpath -m build)/equiv
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 1800
EQUIV_NETLIST ?= $(PLACED_NETLIST)
REFERENCE = $(EQUIV_DIR)/reference/ref.v

$(eval $(call content_stamp,reference,$(RTL_FILES),gatesyn --version))

$(REFERENCE): $(call stamp,reference)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBERTY)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# $(call run_equiv,NAME,NETLIST): prove NETLIST equal to the RTL in functional mode, with the
# scan outputs taken off both designs and scan_en held low.
define run_equiv
	@rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1)/in
	@cp $(REFERENCE) $(REFERENCE).boxes $(EQUIV_DIR)/$(1)/in/
	@cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/$(1)/in/hints
	@python3 scripts/netlist_drop_ports.py $(2) $(EQUIV_DIR)/$(1)/in/net.v --top $(TOP) --port scan_out
	@sed -e 's|@LIBERTY@|$(liberty_list)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	@echo "equivalence: $(2) against the RTL"
	@cd $(EQUIV_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log || tail -20 run.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
liberty_list = $(subst $(space),$(comma)$(space),$(strip $(CELL_LIBERTY)))

.PHONY: equiv equiv-synth
equiv: place $(REFERENCE) $(SYNTH_NETLIST)
	$(call run_equiv,layout,$(EQUIV_NETLIST))

equiv-synth: $(REFERENCE) $(SYNTH_NETLIST)
	$(call run_equiv,synth,$(SYNTH_NETLIST))
