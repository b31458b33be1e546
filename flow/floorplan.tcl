read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(DESIGN_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEASURED AREA
# Every DFFHQN is counted at the area of the SDFH that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set master_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$master getName]
  if {![dict exists $master_area $name]} {
    regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name
    set lib_cell [lindex [get_lib_cells */$scan_name] 0]
    dict set master_area $name [get_property $lib_cell area]
  }
  set cell_area [expr {$cell_area + [dict get $master_area $name]}]
}

# OUTLINE
set site_width 0.054
set row_height 0.270
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set target_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($target_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round(sqrt($target_area / $aspect) / $row_height) * $row_height}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "OUTLINE standard cells [format %.1f $cell_area] um2 (scan flops counted), SRAM [format %.1f $macro_area] um2"
puts "OUTLINE core area ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $target_area] um2"
puts "OUTLINE width sqrt([format %.1f $target_area] * $aspect) = [format %.3f [expr {sqrt($target_area * $aspect)}]] um, snapped to $site_width: [format %.3f $core_width] um"
puts "OUTLINE height width / $aspect = [format %.3f [expr {sqrt($target_area / $aspect)}]] um, snapped to $row_height: [format %.3f $core_height] um"
puts "OUTLINE core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100 * $core_utilization}]] %"

# The outline was frozen at RTL freeze. Later netlists keep it, and the derivation above only
# shows how far their area has moved from the 54% it was sized for.
if {[info exists ::env(FROZEN_CORE_WIDTH)]} {
  set core_width $::env(FROZEN_CORE_WIDTH)
  set core_height $::env(FROZEN_CORE_HEIGHT)
  set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts "OUTLINE frozen core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.2f [expr {100 * $core_utilization}]] %"
}

set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/macros.tcl
source flow/taps.tcl
source flow/grid.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# SAVE
report_design_area
write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
