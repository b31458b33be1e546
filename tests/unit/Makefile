ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
SEED ?= 1
DEPTHS := 4 8 12

RTL := $(ROOT)/rtl/binner_pkg.sv \
       $(ROOT)/models/fakeram_256x64.sv \
       $(ROOT)/rtl/binner_sram.sv \
       $(ROOT)/rtl/binner_hold_queue.sv \
       $(ROOT)/rtl/binner_split_engine.sv \
       $(ROOT)/rtl/binner_group.sv

VERILATOR := verilator
BUILD_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 lint.vlt

.PHONY: all lint group sram $(addprefix group-,$(DEPTHS))

all: lint group sram

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module binner_group lint.vlt $(RTL)

group: $(addprefix group-,$(DEPTHS))

$(addprefix group-,$(DEPTHS)): group-%:
	mkdir -p $(BUILD)/group_$*
	$(VERILATOR) $(BUILD_FLAGS) --top-module binner_group_tb -GHOLD_DEPTH=$* -Mdir $(BUILD)/group_$* $(RTL) $(CURDIR)/binner_group_tb.sv
	$(BUILD)/group_$*/Vbinner_group_tb +seed=$(SEED)

# The double-edge case must stop the model with its one-access error.
sram:
	mkdir -p $(BUILD)/sram
	$(VERILATOR) $(BUILD_FLAGS) --top-module fakeram_256x64_tb -Mdir $(BUILD)/sram $(ROOT)/models/fakeram_256x64.sv $(CURDIR)/fakeram_256x64_tb.sv
	$(BUILD)/sram/Vfakeram_256x64_tb
	if $(BUILD)/sram/Vfakeram_256x64_tb +case=double > $(BUILD)/sram/double.log 2>&1; then \
	  echo "sram: a second access in one cycle was not caught"; exit 1; fi
	grep -q "second access in one cycle" $(BUILD)/sram/double.log
	@echo "sram: second access in one cycle caught"
