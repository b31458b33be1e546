# LOW-POWER LEVEL
# Settings of the low-power level that differ from the released flow (flow/config.mk). The outline,
# macros, pins and grid are the released ones, so that the level keeps the frozen footprint.

# UTILIZATION
# The die is the frozen one. The level's synthesis has fewer cells than the released one (its
# load enables replace multiplexers), so it fills 53.0% of the frozen core at the floorplan. The
# floorplan stage prints the derivation.
export CORE_UTILIZATION = 0.530

# FOOTPRINT
# The floorplan stage puts every signal pin where the frozen final layout has it.
export FOOTPRINT_DEF = build/layout/final.def
STAGE_SCRIPT_floorplan = flow/floorplan_footprint.tcl
STAGE_INPUTS_floorplan = flow/floorplan.tcl $(FOOTPRINT_DEF)

# ROUTING
# The route stage puts back the buffer of any input port that repair has taken off.
STAGE_SCRIPT_route = flow/route_ports.tcl
STAGE_INPUTS_route = flow/route.tcl


# CLOCK TREE
# With most registers behind clock gates, the leaves that clock registers directly are sparse and
# often far from an SRAM, so each SRAM's buffer takes the net one level above its leaf.
export SRAM_CLOCK_LEVELS_UP = 1

# The gates and their subtrees add a level to most branches, and the LVT tree came out 18 ps over
# the insertion limit (351.6 ps at SS without derates). SLVT buffers take about a sixth off each
# stage. The clock gates stay LVT.
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
