source flow/route.tcl
write_db $::env(LAYOUT_DIR)/route_unbuffered.odb

# PORT BUFFERS
# Setup repair may drop the buffer of an input port whose net also feeds logic, as it did on
# rst_n at 0.833 ns. Sign-off wants a buffer at every switching port, so such a port gets one
# back beside its pin, and its nets are routed again on the routed database.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set buffer_cell BUFx4_ASAP7_75t_R
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

set touched {}
set new_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [regexp {^(BUFx|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
  set name [$bterm getName]
  set buffer [insert_buffer -net $name -buffer_cell $buffer_cell -location [list $x $y] \
    -buffer_name port_buffer -net_name ${name}_buffered]
  puts "PORT BUFFER $name: [llength $loads] loads behind [get_full_name $buffer] at ($x, $y)"
  set buffer [$block findInst [get_full_name $buffer]]
  lappend new_buffers $buffer
  lappend touched $net [[$buffer findITerm Y] getNet]
}

if {[llength $touched]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/grt_congestion.rpt
  detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $::env(LAYOUT_DIR)/route_drc.rpt -verbose 1
  run_hook route_repair
} else {
  global_route -end_incremental
  puts "PORT BUFFER every input port has its buffer"
}

write_db $::env(LAYOUT_DIR)/route.odb
