# LIBRARIES
# Power is estimated at the typical corner, as sign-off reports it.
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(ESTIMATE_DB)
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ACTIVITY
# The workload's toggle counts come from sign-off's simulation of this database's netlist. Its
# file sets them through two timer calls that this tool lacks, so they are defined here. Its
# densities are per second, and the command takes them per nanosecond.
namespace eval ::so {}
set_cmd_units -time ns
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(ESTIMATE_ACTIVITY)

# A pin without a count would take the default activity, which hides a gated clock, so such pins
# are counted. Pins on an ungated clock take the clock's own.
set missing 0
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set origin [lindex [get_property $pin activity] 2]
    if {[get_property $pin direction] eq "input" && $origin ni {user clock}} {
      if {[incr missing] <= 5} {
        puts "ESTIMATE no activity on [get_full_name $pin]"
      }
    }
  }
}
puts "ESTIMATE pins without activity: $missing"

# POWER
report_power
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set macro 0.0
foreach inst $macros {
  set macro [expr {$macro + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "ESTIMATE power %.2f mW, macros %.2f mW before their added share, logic %.2f mW" \
  [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {($total - $macro) * 1e3}]]
