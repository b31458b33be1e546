# PATCHED SOURCES
# A change after the freeze is made to a copy of the frozen sources, so that the frozen design
# still rebuilds from rtl/ and tb/ as they are. The copy gets a design description of its own,
# with its paths and any bench runs that the patches add.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call patched_sources,FOLDER,PATCHES,EXTRA_RUNS)
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl models model tb $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(abspath $(2)); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(1) -i $$patch || exit 1; \
	done
	@if find $(1) -name '*.rej' | grep -q .; then echo "$@: rejected hunks"; exit 1; fi
	python3 -c 'import json, sys; \
	  source = sys.argv[1] + "/"; \
	  design = json.load(open("design.json")); \
	  design["files"] = [source + name for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [source + name for name in bench["files"]]; \
	  bench["inc"] = [source + name for name in bench["inc"]]; \
	  bench["data"] = [source + name for name in bench["data"]]; \
	  bench["plusargs"] += sys.argv[2:]; \
	  design["model"] = source + design["model"]; \
	  json.dump(design, open(source + "design.json", "w"), indent=2)' $(1) $(3)
endef

# LATE CHANGE: SECOND TRACE GROUP
ECO_SRC = build/eco/src
ECO_PATCH = eco/trace_group.patch

.PHONY: eco-src
eco-src:
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCH))

# METAL-ONLY ECO: STALL ACCOUNTING
# The stall-accounting change goes onto the released function, so its patch follows the trace
# group's. The bench part of the patch adds the run of the request's cases.
METAL_ECO_SRC = build/metal_eco/src
METAL_ECO_PATCH = eco/stall_accounting.patch

.PHONY: metal-eco-src
metal-eco-src:
	$(call patched_sources,$(METAL_ECO_SRC),$(ECO_PATCH) $(METAL_ECO_PATCH),+test=stalls)

# TRACE BIT SELECTION
# A gate model of one group and register traces of the frozen bench feed the selection. The
# group's own default depth is 8, so the block's depth of 12 is set here. The hold-queue free
# count and the pool slot flags are traced in full, because the word must show occupancy and
# pool use directly, and the search fills the other bits.
TRACE_REQUIRED = u_hold_queue.free_count slot_free
TRACE_SELECT_DIR = build/trace_select
TRACE_SELECT_RTL = rtl/binner_pkg.sv rtl/binner_sram.sv rtl/binner_hold_queue.sv rtl/binner_split_engine.sv rtl/binner_group.sv
TRACE_SELECT_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TRACE_SELECT_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

$(TRACE_SELECT_DIR)/group.json: $(TRACE_SELECT_RTL)
	mkdir -p $(TRACE_SELECT_DIR)
	yosys -q -l $(TRACE_SELECT_DIR)/group.log -p "\
	  read_liberty -lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib; \
	  read_slang -G HOLD_DEPTH=12 --top binner_group $(TRACE_SELECT_RTL); \
	  hierarchy -top binner_group; \
	  proc; \
	  flatten; \
	  setattr -set keep 1 t:\$$dff t:\$$adff t:\$$sdff t:\$$dffe; \
	  synth -top binner_group; \
	  dffunmap; \
	  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX; \
	  opt_clean; \
	  write_json $@"

$(TRACE_SELECT_DIR)/obj/Vtrace_dump_top: $(TRACE_SELECT_SOURCES) scripts/trace_dump_top.sv
	verilator --binary --timing --trace -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module trace_dump_top --timescale 1ns/1ps -Itb -Mdir $(TRACE_SELECT_DIR)/obj \
	  $(TRACE_SELECT_CELLS) models/fakeram_256x64.sv $(TRACE_SELECT_SOURCES) scripts/trace_dump_top.sv \
	  > $(TRACE_SELECT_DIR)/verilator.log 2>&1

$(TRACE_SELECT_DIR)/%.vcd: $(TRACE_SELECT_DIR)/obj/Vtrace_dump_top
	$< +test=$* +period_ns=1 +dump=$@ > $(TRACE_SELECT_DIR)/$*.log 2>&1
	grep -q '^BENCH PASS' $(TRACE_SELECT_DIR)/$*.log

.PHONY: trace-bits
trace-bits: $(TRACE_SELECT_DIR)/group.json $(TRACE_SELECT_DIR)/split.vcd $(TRACE_SELECT_DIR)/workload.vcd
	python3 scripts/select_trace_bits.py --model $(TRACE_SELECT_DIR)/group.json \
	  --choose $(TRACE_SELECT_DIR)/split.vcd --measure $(TRACE_SELECT_DIR)/workload.vcd \
	  --require $(TRACE_REQUIRED) --command "make trace-bits" --output eco/trace_bits.txt

# TRACE WORD MONITOR
# The sign-off bench sees only the ports. This wrapper also compares every trace word of the
# patched design with the group registers that it is made from, in each of the bench's runs.
ECO_MONITOR_DIR = build/eco/monitor

.PHONY: eco-trace-monitor
eco-trace-monitor: eco-src
	mkdir -p $(ECO_MONITOR_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --top-module trace_state_monitor --timescale 1ns/1ps -I$(ECO_SRC)/tb -Mdir $(ECO_MONITOR_DIR)/obj \
	  $(TRACE_SELECT_CELLS) models/fakeram_256x64.sv \
	  $$(python3 -c "import json; d = json.load(open('$(ECO_SRC)/design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  eco/trace_state_monitor.sv > $(ECO_MONITOR_DIR)/build.log 2>&1
	python3 -c "import json; [print(run) for run in json.load(open('$(ECO_SRC)/design.json'))['bench']['plusargs']]" | \
	while read -r run; do \
	  log=$(ECO_MONITOR_DIR)/$$(echo $$run | sed 's/+//g; s/ /,/g').log; \
	  timeout 300 $(ECO_MONITOR_DIR)/obj/Vtrace_state_monitor $$run +period_ns=1 > $$log 2>&1; \
	  verdict="$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1), $$(grep -E '^TRACE MONITOR (PASS|FAIL)' $$log)"; \
	  echo "$$run: $$verdict"; \
	  case "$$verdict" in "BENCH PASS, TRACE MONITOR PASS"*) ;; *) exit 1 ;; esac; \
	done
