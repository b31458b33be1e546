source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Spare cells take their places before the chains are stitched, so that their flops join them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source flow/spares.tcl
}

source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
write_db $::env(LAYOUT_DIR)/global_place.odb

# REPAIR AND LEGALIZE
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set timing_report $::env(LAYOUT_DIR)/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end > $timing_report
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_report
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -endpoint_path_count 1 -fields {fanout capacitance slew} >> $timing_report

# CHECKS
source flow/legality.tcl

write_db $::env(LAYOUT_DIR)/place.odb
write_def $::env(LAYOUT_DIR)/place.def
write_verilog $::env(LAYOUT_DIR)/place.v
