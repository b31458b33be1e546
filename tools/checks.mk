# NETLIST CHECKS
CHECKS_DIR = build/checks
CHECK_INPUTS = $(CHECKS_DIR)/inputs
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_NETLIST ?= $(or $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/place.v)
SCAN_CHAIN_FILE ?= $(LAYOUT_DIR)/scan_chains.txt
XRESET_NETLISTS ?= $(SYNTH_NETLIST) $(SCAN_NETLIST)
CHECK_SIM_THREADS = --threads 2 --build-threads 2

# The SRAM model asserts on a chip enable with an unknown address. Shifting random data
# through the chains does exactly that, so the scan run drops assertions.
SCAN_SIM = poppy sim -nospecify --no-assert $(CHECK_SIM_THREADS) -f {files} --top {top}
XRESET_SIM = poppy sim -nospecify $(CHECK_SIM_THREADS) -f {files} --top {top}

# The inputs are copied first, so that a layout or synthesis run that rewrites them
# meanwhile cannot mix two netlists into one check.
define copy_inputs
	@mkdir -p $(CHECK_INPUTS)/$(1)
	@cp $(2) $(CHECK_INPUTS)/$(1)/
endef

define summary
	status=$$?; echo "$$(tail -1 $(1)) ($(1))"; exit $$status
endef

SCAN_ARGS = --netlist $(CHECK_INPUTS)/scan/$(notdir $(SCAN_NETLIST)) \
  --chains $(CHECK_INPUTS)/scan/$(notdir $(SCAN_CHAIN_FILE)) --cell-dir $(CELL_MODEL_DIR)
XRESET_ARGS = $(foreach netlist,$(XRESET_NETLISTS),--netlist $(CHECK_INPUTS)/xreset/$(notdir $(netlist))) \
  --cell-dir $(CELL_MODEL_DIR)

.PHONY: check-scan check-xreset check-scan-selftest check-xreset-selftest

check-scan:
	$(call copy_inputs,scan,$(SCAN_NETLIST) $(SCAN_CHAIN_FILE))
	@python3 scripts/check_scan.py $(SCAN_ARGS) --simulator '$(SCAN_SIM)' --work $(CHECKS_DIR)/scan \
	  > $(CHECKS_DIR)/scan.log 2>&1; $(call summary,$(CHECKS_DIR)/scan.log)

check-scan-selftest:
	$(call copy_inputs,scan,$(SCAN_NETLIST) $(SCAN_CHAIN_FILE))
	@for mode in swap drop; do \
	  python3 scripts/check_scan.py $(SCAN_ARGS) --simulator '$(SCAN_SIM)' --work $(CHECKS_DIR)/scan_$$mode \
	    --self-test $$mode > $(CHECKS_DIR)/scan_$$mode.log 2>&1 || exit 1; \
	  tail -1 $(CHECKS_DIR)/scan_$$mode.log; \
	done

check-xreset:
	$(call copy_inputs,xreset,$(XRESET_NETLISTS))
	@python3 scripts/check_xreset.py $(XRESET_ARGS) --simulator '$(XRESET_SIM)' --work $(CHECKS_DIR)/xreset \
	  > $(CHECKS_DIR)/xreset.log 2>&1; $(call summary,$(CHECKS_DIR)/xreset.log)

check-xreset-selftest:
	$(call copy_inputs,xreset,$(XRESET_NETLISTS))
	@python3 scripts/check_xreset.py $(XRESET_ARGS) --simulator '$(XRESET_SIM)' --work $(CHECKS_DIR)/xreset_tied \
	  --self-test > $(CHECKS_DIR)/xreset_tied.log 2>&1; $(call summary,$(CHECKS_DIR)/xreset_tied.log)

# APPEND LATENCY
# One primitive per group after idle; the check passes at the specification's seven edges and
# must fail when held to six (check-latency-selftest).
LATENCY_SIM = poppy sim $(CHECK_SIM_THREADS) $(RTL_FILES) models/fakeram_256x64.sv tests/latency/append_latency_tb.sv \
  -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v --top append_latency_tb --timescale 1ns/1ps

.PHONY: check-latency check-latency-selftest
check-latency:
	@mkdir -p $(CHECKS_DIR)
	@$(LATENCY_SIM) > $(CHECKS_DIR)/latency.log 2>&1; status=$$?; grep -i "latency" $(CHECKS_DIR)/latency.log; \
	  [ $$status -eq 0 ] && grep -q "^LATENCY PASS" $(CHECKS_DIR)/latency.log

check-latency-selftest:
	@mkdir -p $(CHECKS_DIR)
	@$(LATENCY_SIM) +limit=6 > $(CHECKS_DIR)/latency_selftest.log 2>&1; \
	  if grep -q "^LATENCY FAIL" $(CHECKS_DIR)/latency_selftest.log; then echo "check-latency fails when held to six edges, as it must"; \
	  else echo "check-latency did not fail when held to six edges"; exit 1; fi
