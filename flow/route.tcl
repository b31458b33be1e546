source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/grt.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

set signal_layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $::env(LAYOUT_DIR)/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# The wires to the SRAM clock pins come out longer than estimated, which costs hold there.
run_hook route_repair

write_db $::env(LAYOUT_DIR)/route.odb
