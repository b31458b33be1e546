foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_HELD_DEF)
set_thread_count $::env(THREADS)
set eco_dir $::env(LAYOUT_DIR)

# GLOBAL ROUTE
# Every net but the changed ones is special wiring here, so the routers see it as fixed metal and
# route the changed nets alone. Capacity is offered as in the main flow.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -verbose -congestion_report_file $eco_dir/route_congestion.rpt

# DETAILED ROUTE
set signal_layers [split $::env(SIGNAL_LAYERS) -]
set start [clock milliseconds]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $eco_dir/route_drc.rpt -verbose 1
puts "ECO: detailed route of the changed nets took [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"

set faults [check_wiring -verbose]
if {$faults != 0} {
  puts "ECO: the route of the changed nets has $faults wiring faults"
  exit 1
}
write_def $::env(METAL_ECO_ROUTED_DEF)
