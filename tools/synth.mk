# SYNTHESIS
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/jeannette_bin.synth.v
SYNTH_SDC = constraints/jeannette_bin.flow.sdc
SYNTH_THREADS ?= 8
SYNTH_TOOL = gatesyn

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl scripts/connect_test_enables.py,\
  $(SYNTH_TOOL) --version && echo gates $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS)))

# gatesyn ties the test pins of the clock gates that it infers low. They are moved to scan_en
# here, so that every gate opens while the chains shift.
$(SYNTH_NETLIST): $(call stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files"
	@SYNTH_THREADS=$(SYNTH_THREADS) CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) CLOCK_GATE_MAX_BITS=$(CLOCK_GATE_MAX_BITS) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@python3 scripts/connect_test_enables.py $(SYNTH_DIR)/$(TOP).mapped.v $@ --port scan_en
	@cp $(SYNTH_SDC) $(SYNTH_DIR)/jeannette_bin.synth.sdc
	@python3 scripts/cell_report.py $@ --liberty $(CELL_LIBERTY) --json $(SYNTH_DIR)/cells.json \
	  | tee $(SYNTH_DIR)/cells.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)
