source flow/libraries.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set eco_dir $::env(LAYOUT_DIR)

proc eco_fail {message} {
  puts "ECO: $message"
  exit 1
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found == "NULL"} {
    eco_fail "no cell $name in the libraries"
  }
  return $found
}

# A register is found by its RTL name: synthesis appends the kind of flop after a '$', and the
# database keeps the escaped brackets of the netlist. A tie cell may carry the same name.
proc register {name} {
  set name [string map {\[ \\[ \] \\]} $name]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    if {[string first "$name\$" $inst_name] == 0 && [[$inst getMaster] findMTerm CLK] != "NULL"} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    eco_fail "register $name matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    eco_fail "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no cell driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set added_cells {}
proc add_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst == "NULL"} {
    eco_fail "cannot create $name"
  }
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    eco_fail "cannot create net $name"
  }
  return $net
}

set touched_nets [dict create]
proc connect {inst pins} {
  foreach {pin net} $pins {
    dict set ::touched_nets [$net getName] 1
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      eco_fail "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

# START
# Fillers come out first, so that the new cells can take their sites, and go back in at the end.
# The global router keeps the start routes and reroutes only the nets that the edits touch.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

puts "ECO: [llength [$block getInsts]] cells in the start database"
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# TRACED BITS
# Word bit and register of the group, from the selection that the bench and the RTL share.
set traced [dict create]
set bits_file [open $::env(ECO_TRACE_BITS)]
while {[gets $bits_file line] >= 0} {
  set line [string trim $line]
  if {$line == "" || [string index $line 0] == "#"} {
    continue
  }
  if {[llength $line] < 2 || ![string is integer -strict [lindex $line 0]]} {
    eco_fail "unreadable line in $::env(ECO_TRACE_BITS): $line"
  }
  # A third column gives the register's name in the netlist where synthesis flattened an array port.
  dict set traced [lindex $line 0] [lindex $line end]
}
close $bits_file
for {set bit 0} {$bit < 32} {incr bit} {
  if {![dict exists $traced $bit]} {
    eco_fail "trace bit $bit has no register in $::env(ECO_TRACE_BITS)"
  }
}
if {[dict size $traced] != 32} {
  eco_fail "$::env(ECO_TRACE_BITS) lists [dict size $traced] bits, not 32"
}

# EXISTING LOGIC
# The group select, trace enable and spare field are read from their registers' inverted
# outputs, as every scan flop of the library has QN only.
set group_select {}
foreach bit {0 1} {
  lappend group_select [pin_net [register "u_registers.trace_group\[$bit\]"] QN]
}
set enable_inverted [pin_net [register u_registers.trace_enable] QN]
set spare_field [register u_registers.trace_spare_field]
set spare_field_inverted [pin_net $spare_field QN]

# The group select register holds while the register file is in reset and clears on the core
# reset, through an AOI221 beside it: D = ~(hold & axi_reset | hold & field_n | reset), where
# hold = ~(axi_reset & q) is a NAND2. The new register copies that logic, and the trace word takes
# the core reset from its C input.
set group_register [register "u_registers.trace_group\[0\]"]
set group_next [driver_of [pin_net $group_register D]]
if {![string match AOI221* [[$group_next getMaster] getName]]} {
  eco_fail "trace_group\[0\] is not loaded through an AOI221 gate ([[$group_next getMaster] getName])"
}
set field_net [pin_net [register "u_registers.trace_group_field\[0\]"] QN]
set reset [pin_net $group_next C]
set hold_net [pin_net $group_next A1]
if {[pin_net $group_next B1] != $hold_net || [pin_net $group_next B2] != $field_net} {
  eco_fail "[$group_next getName] is not wired as hold, axi_reset, hold, field, reset"
}
set axi_reset [pin_net $group_next A2]
set hold_gate [driver_of $hold_net]
if {![string match NAND2* [[$hold_gate getMaster] getName]] || [pin_net $hold_gate A] != $axi_reset} {
  eco_fail "the hold term of trace_group\[0\] is not a NAND2 of the register file reset"
}
puts "ECO: core reset taken from net [$reset getName], register file reset from [$axi_reset getName]"

set trace_registers {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend trace_registers [register "u_trace.trace_data\[$bit\]"]
}


# PLACES
# The shared select logic sits at the middle of the trace registers, the per-bit logic beside
# its own trace register and the new register beside the group select register.
set xs {}
set ys {}
foreach inst $trace_registers {
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
}
set trace_middle [list [expr {[tcl::mathop::+ {*}$xs] / 32}] [expr {[tcl::mathop::+ {*}$ys] / 32}]]

# TAPS
# Each traced register drives its long wire to the trace logic through a buffer beside it, so
# that the register's own paths see one small extra load.
set sources [dict create]
for {set group 0} {$group < 4} {incr group} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set source [register "u_group$group.[dict get $traced $bit]"]
    set net [add_net eco_trace_tapped_${group}_$bit]
    set tap [add_cell BUFx2_ASAP7_75t_R eco_trace_tap_${group}_$bit [centre $source]]
    connect $tap [list A [pin_net $source QN] Y $net]
    dict set sources $group $bit $net
  }
}

# SPARE SELECT REGISTER
# The select is retimed into the core clock like the group select, so that a change of
# TRACE_SELECT reaches both on the same clk edge. It joins the group select's clock net and
# scan enable, and the scan chain right after the group select register.
set spare_place [centre $group_register]
set spare_register [add_cell [[$group_register getMaster] getName] "u_registers.trace_spare\$_SDFFE_PP0P_" $spare_place]
set spare_inverted [add_net eco_trace_spare_inverted]
set spare_value [add_net eco_trace_spare_value]
set spare_hold [add_net eco_trace_spare_hold]
set spare_next [add_net eco_trace_spare_next]
set gate [add_cell INVxp67_ASAP7_75t_R eco_trace_spare_invert $spare_place]
connect $gate [list A $spare_inverted Y $spare_value]
set gate [add_cell [[$hold_gate getMaster] getName] eco_trace_spare_keep $spare_place]
connect $gate [list A $axi_reset B $spare_value Y $spare_hold]
set gate [add_cell [[$group_next getMaster] getName] eco_trace_spare_load $spare_place]
connect $gate [list A1 $spare_hold A2 $axi_reset B1 $spare_hold B2 $spare_field_inverted C $reset Y $spare_next]
connect $spare_register [list CLK [pin_net $group_register CLK] SE [pin_net $group_register SE] \
  D $spare_next QN $spare_inverted]

# SCAN CHAIN
# The new register takes the scan input of the register that followed the group select
# register, and passes its own output on to it.
set group_output [pin_net $group_register QN]
set follower ""
foreach iterm [$group_output getITerms] {
  if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
    set follower [$iterm getInst]
  }
}
if {$follower == ""} {
  eco_fail "trace_group\[0\] drives no scan input"
}
dict set touched_nets [[pin_net $follower SI] getName] 1
[$follower findITerm SI] disconnect
connect $spare_register [list SI $group_output]
connect $follower [list SI $spare_inverted]
puts "ECO: scan chain runs [$group_register getName] -> [$spare_register getName] -> [$follower getName]"

# SELECT DECODE
# active = spare & enable & ~reset, and select_inverted(g) is low only for the chosen group.
set active [add_net eco_trace_active]
set active_inverted [add_net eco_trace_active_inverted]
set decode [add_cell NOR3x1_ASAP7_75t_R eco_trace_active_decode $trace_middle]
connect $decode [list A $spare_inverted B $enable_inverted C $reset Y $active]
set decode [add_cell INVx2_ASAP7_75t_R eco_trace_active_invert $trace_middle]
connect $decode [list A $active Y $active_inverted]

set group_true {}
foreach bit {0 1} {
  set net [add_net eco_trace_group_$bit]
  set inverter [add_cell INVx1_ASAP7_75t_R eco_trace_group_invert_$bit $trace_middle]
  connect $inverter [list A [lindex $group_select $bit] Y $net]
  lappend group_true $net
}

set select_inverted {}
for {set group 0} {$group < 4} {incr group} {
  set low [expr {$group & 1 ? [lindex $group_true 0] : [lindex $group_select 0]}]
  set high [expr {$group & 2 ? [lindex $group_true 1] : [lindex $group_select 1]}]
  set net [add_net eco_trace_select_inverted_$group]
  set gate [add_cell NAND3x1_ASAP7_75t_R eco_trace_select_$group $trace_middle]
  connect $gate [list A $active B $low C $high Y $net]
  lappend select_inverted $net
}

# SECOND WORD
# Each trace register's D becomes (old word & ~active) | second word, where the second word is
# the OR of select(g) & value(g). With inverted selects and inverted register outputs, two OAI22
# gates form the four products and one AO211 joins them to the old word.
set removed_cells {}
for {set bit 0} {$bit < 32} {incr bit} {
  set trace_register [lindex $trace_registers $bit]
  set place [centre $trace_register]
  set old_word [pin_net $trace_register D]
  dict set touched_nets [$old_word getName] 1
  [$trace_register findITerm D] disconnect

  set pair_nets {}
  foreach pair {0 1} {
    set first [expr {2 * $pair}]
    set second [expr {2 * $pair + 1}]
    set net [add_net eco_trace_product_${bit}_$pair]
    set gate [add_cell OAI22xp5_ASAP7_75t_R eco_trace_pair_${bit}_$pair $place]
    connect $gate [list A1 [lindex $select_inverted $first] A2 [dict get $sources $first $bit] \
      B1 [lindex $select_inverted $second] B2 [dict get $sources $second $bit] Y $net]
    lappend pair_nets $net
  }

  # Bits 31:23 of the first word are held low by a tie cell, which the second word replaces.
  set next [add_net eco_trace_next_$bit]
  set old_driver [driver_of $old_word]
  if {[string match TIELO* [[$old_driver getMaster] getName]]} {
    lappend removed_cells [$old_driver getName]
    odb::dbInst_destroy $old_driver
    dict unset touched_nets [$old_word getName]
    odb::dbNet_destroy $old_word
    set gate [add_cell OR2x2_ASAP7_75t_R eco_trace_join_$bit $place]
    connect $gate [list A [lindex $pair_nets 0] B [lindex $pair_nets 1] Y $next]
  } else {
    set gate [add_cell AO211x2_ASAP7_75t_R eco_trace_join_$bit $place]
    connect $gate [list A1 $active_inverted A2 $old_word B [lindex $pair_nets 0] C [lindex $pair_nets 1] Y $next]
  }
  connect $trace_register [list D $next]
}
puts "ECO: [llength $added_cells] cells added and [llength $removed_cells] removed by the patch"

# LEGALIZE
# Only the new cells move: every start cell is locked while the placer legalizes them.
set new_names [dict create]
foreach inst $added_cells {
  dict set new_names [$inst getName] 1
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend start_cells $inst
  }
}
set start_status [dict create]
foreach inst $start_cells {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_connect
detailed_placement
check_placement -verbose

# SCAN CHAIN FILE
# The chain order of the start layout, with the new register after the group select register.
set chains_in [open $::env(ECO_START_CHAINS)]
set chains_out [open $eco_dir/scan_chains.txt w]
set inserted 0
while {[gets $chains_in line] >= 0} {
  puts $chains_out $line
  if {[lindex [split $line] 1] == [$group_register getName]} {
    puts $chains_out "[lindex [split $line] 0] [$spare_register getName]"
    incr inserted
  }
}
close $chains_in
close $chains_out
if {$inserted != 1} {
  eco_fail "the group select register is listed $inserted times in $::env(ECO_START_CHAINS)"
}

# GLOBAL ROUTE
# The nets that gained or lost a pin lose their detailed wires, so that the router draws them again.
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    eco_fail "touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [dict size $touched_nets] nets touched, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $eco_dir/grt_congestion.rpt
write_db $eco_dir/eco_placed.odb

# REPAIR
# Only the patch's cells and nets, and what repair adds to them, may change. Start cells and nets
# stay locked and untouchable until the routes are repaired, so that no path that met at sign-off
# is resized or padded again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout capacitance slew}
foreach inst $start_cells {
  $inst setDoNotTouch 1
}
set held_nets {}
foreach name [dict keys $start_nets] {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $eco_dir/grt_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_db $eco_dir/eco_grt.odb

# DETAILED ROUTE
set signal_layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $eco_dir/route_drc.rpt -verbose 1
run_hook route_repair
check_antennas -verbose
foreach inst $start_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus [dict get $start_status $inst]
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
write_db $eco_dir/eco_route.odb

# FILL
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER)} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# SAVE
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "CORNER $corner"
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_trace_join_*] -filter "direction == output"] \
  -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_trace_join_*] -filter "direction == output"] \
  -group_path_count 5 -endpoint_path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
