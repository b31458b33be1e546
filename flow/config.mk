export DESIGN_NAME = jeannette_bin
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# INPUTS
export DESIGN_NETLIST ?= build/synth/jeannette_bin.synth.v
export FLOW_SDC ?= constraints/jeannette_bin.flow.sdc
export LAYOUT_DIR ?= build/layout
export THREADS ?= 8

# LIBRARIES
NLDM = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIBS = $(call corner_libs,SS) $(NLDM)/fakeram_256x64.lib
export FAST_LIBS = $(call corner_libs,FF) $(NLDM)/fakeram_256x64.lib
export TYPICAL_LIBS = $(call corner_libs,TT) $(NLDM)/fakeram_256x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp33*_ASAP7* DFFHQx4* DFFL* SDFL* ICG* DHL* DLL*

# FLOORPLAN
export CORE_UTILIZATION = 0.54
export CORE_ASPECT = 1.5
export CORE_MARGIN = 1.08
# Outline frozen at RTL freeze, from the synthesis of commit 4a1b559 at 54.05%
export FROZEN_CORE_WIDTH = 226.152
export FROZEN_CORE_HEIGHT = 150.660
export SRAM_CHANNEL = 18.0
export MACRO_HALO = 1.0
export TAP_DISTANCE = 25
export TAP_REACH = 30

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8

# CLOCK TREE
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_LEVELS_UP = 0
export HOLD_MARGIN = 15

# ROUTING
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
