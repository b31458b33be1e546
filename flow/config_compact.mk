# COMPACT DERIVATIVE
# Settings of the compact derivative that differ from the released flow (flow/config.mk). The
# function, clocks and constraints are the ECO level's; the outline, SRAM band, pins, grid and
# bump map are the derivative's own. The specification's section "Compact derivative" derives
# each value.

# OUTLINE
# The die is fixed at 204.930 by 136.620 um. With the released core margin of 1.08 um the core is
# 202.770 by 134.460 um (3,755 sites by 498 rows). The utilization is the one that the measured
# synthesis area gives on that core; the floorplan stage prints the derivation.
export CORE_UTILIZATION = 0.676
export FROZEN_CORE_WIDTH = 202.770
export FROZEN_CORE_HEIGHT = 134.460

# SRAM BAND
# Eight macro columns take 133.76 um of the 202.77 um core; four channels of 17 um leave row
# pieces of 15 um between the halos, each tapped at both ends.
export SRAM_CHANNEL = 17.0

# PINS
# Pins keep the frozen level's edges and order. West and east pins stand beside the logic below
# the SRAM band, between the core's south edge and the band's halo; south pins spread along the
# whole edge, clk first at its west end.
export PIN_EDGE_CLEARANCE = 2.0
STAGE_SCRIPT_floorplan = flow/floorplan_compact.tcl
export PIN_ORDER_DEF = build/layout/final.def
STAGE_INPUTS_floorplan = flow/floorplan.tcl $(PIN_ORDER_DEF)

# PLACEMENT
# The placer may fill no bin beyond this density, so the logic that the strip below the band
# can't hold at it moves into the channel rows, next to the SRAM pins that it drives.
export PLACE_DENSITY = 0.60

# Spare cells for changes in metal alone, in islands of a fixed mix on a grid of columns by rows
# over the strip below the band and a column in each SRAM channel. The floorplan check limits the
# distance from a cell's centre to the nearest edge of an island, which is about a micron less
# than to the grid point (20.9 um in the strip, 21.7 um in a channel).
export SPARE_CELLS = 1
export SPARE_MIX = SDFHx1_ASAP7_75t_R:2 NAND2xp5_ASAP7_75t_R:2 NOR2xp67_ASAP7_75t_R:2 INVx1_ASAP7_75t_R:2 \
  AOI22xp5_ASAP7_75t_R:1 OAI22xp5_ASAP7_75t_R:1 AO21x1_ASAP7_75t_R:1 XOR2xp5_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2 \
  TIELOx1_ASAP7_75t_R:1 TIEHIx1_ASAP7_75t_R:1
export SPARE_STRIP_COLUMNS = 8
export SPARE_STRIP_ROWS = 3
export SPARE_CHANNEL_ISLANDS = 3
export SPARE_DISTANCE_MAX = 21.0
STAGE_INPUTS_place = flow/spares.tcl

# Region densities that the floorplan check holds at global placement, in cell area over the
# region's free row area: the strip below the band and each group's channel. The channels come
# out near 52% whatever the placer's density; pressing them lower by partial blockages cost a
# quarter more wire and left global routes overflowed, so their limit is 55%.
export DENSITY_STRIP_MAX = 0.56
export DENSITY_CHANNEL_MIN = 0.30
export DENSITY_CHANNEL_MAX = 0.55

# ROUTING
# The route stage puts back the buffer of any input port that repair has taken off.
STAGE_SCRIPT_route = flow/route_ports.tcl
STAGE_INPUTS_route = flow/route.tcl
