# SIMULATION
# The RTL instantiates the kit's clock gate, whose model comes from the platform.
SIM_DIR = build/sim
SIM_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
MACRO_MODELS = models/fakeram_256x64.sv
TEST ?= workload
SEED ?= 1

.PHONY: sim
sim:
	@mkdir -p $(SIM_DIR)
	poppy sim $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) -v $(SIM_CELLS) --top $(BENCH_TOP) \
	  --timescale 1ns/1ps --seed $(SEED) +test=$(TEST) > $(SIM_DIR)/$(TEST).log 2>&1; \
	  status=$$?; tail -5 $(SIM_DIR)/$(TEST).log; exit $$status
