# SPEED GRADE 1.2 GHZ
# Settings of the 1.2 GHz grade that differ from the released flow (flow/config.mk). The outline,
# macros, pins and grid are the released ones, so that the grade keeps the frozen footprint.

# FOOTPRINT
# The floorplan stage puts every signal pin where the frozen final layout has it.
export FOOTPRINT_DEF = build/layout/final.def
STAGE_SCRIPT_floorplan = flow/floorplan_footprint.tcl
STAGE_INPUTS_floorplan = flow/floorplan.tcl $(FOOTPRINT_DEF)

# ROUTING
# The route stage puts back the buffer of any input port that repair has taken off.
STAGE_SCRIPT_route = flow/route_ports.tcl
STAGE_INPUTS_route = flow/route.tcl
