foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# GATE ENABLES
# Each gate's enable is timed against the gate's own clock edge, which comes ahead of its
# registers' by the delay of the tree behind the gate.
set rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set enable [get_pins $name/ENA]
  set slack [get_property $enable slack_max]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  # Down the tree behind the gate to its first register.
  set register_arrival ""
  set net [get_nets -of_objects [get_pins $name/GCLK]]
  while {$register_arrival eq "" && $net ne ""} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match clkbuf* [get_full_name $cell]]} {
        set next [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      } else {
        set register_arrival [get_property $pin arrival_max_rise]
        break
      }
    }
    set net $next
  }
  lappend rows [list $slack $name $gate_arrival $register_arrival]
}
if {[llength $rows] == 0} {
  puts "GATES none found"
  exit 1
}
set rows [lsort -real -index 0 $rows]
set margins {}
foreach row $rows {
  lassign $row slack
  foreach bound {0 25 50 100 200} {
    if {$slack < $bound} {
      dict incr margins $bound
    }
  }
}
set leads {}
foreach row $rows {
  lassign $row slack name gate_arrival register_arrival
  if {$register_arrival ne ""} {
    lappend leads [expr {$register_arrival - $gate_arrival}]
  }
}
set leads [lsort -real $leads]
puts "GATES [llength $rows] clock gates, worst enable slack [format %.1f [lindex $rows 0 0]] ps"
puts [format "GATES gate clock ahead of its first register by %.1f to %.1f ps, median %.1f ps" \
  [lindex $leads 0] [lindex $leads end] [lindex $leads [expr {[llength $leads] / 2}]]]
foreach bound {0 25 50 100 200} {
  puts "GATES enable slack under $bound ps: [expr {[dict exists $margins $bound] ? [dict get $margins $bound] : 0}]"
}
foreach row [lrange $rows 0 9] {
  lassign $row slack name gate_arrival register_arrival
  puts [format "GATE %-40s enable slack %6.1f ps, gate clock %6.1f ps, first register %6.1f ps" $name $slack $gate_arrival \
    [expr {$register_arrival eq "" ? "nan" : $register_arrival}]]
}
report_checks -path_delay max -to [get_pins [lindex $rows 0 1]/ENA] -fields {fanout} -digits 1
