proc ports_by_bit {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -command compare_bits $names]
}

proc compare_bits {a b} {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

# EDGES
set primitive_pins [ports_by_bit prim_*]
set list_pins [ports_by_bit list_*]
set_io_pin_constraint -pin_names $primitive_pins -region left:*
set_io_pin_constraint -pin_names $list_pins -region right:*

set south_pins {}
foreach pattern {rst_n test_mode scan_en scan_in* scan_out* s_axi_* trace_* flush_req} {
  set south_pins [concat $south_pins [ports_by_bit $pattern]]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# The clock enters at the west end of the south edge, next to the corner.
set clock_x [expr {$margin + 2.0}]
set_io_pin_constraint -pin_names clk -region bottom:$clock_x-[expr {$clock_x + 4.0}]

# BUS ORDER
foreach bus {prim_data list_data scan_in scan_out s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_bresp
             s_axi_araddr s_axi_rdata s_axi_rresp trace_data} {
  set_io_pin_constraint -pin_names [ports_by_bit $bus\[*\]] -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 1.0
