source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# CAPACITY
# M2 and M3 carry the pin access of a dense row, so less of them is offered to the global router.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -verbose -congestion_report_file $::env(LAYOUT_DIR)/grt_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/grt_congestion.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(LAYOUT_DIR)/grt.odb
