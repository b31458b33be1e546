source flow/libraries.tcl
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_ECO_SPLICED_DEF)
set block [ord::get_db_block]
set eco_dir $::env(LAYOUT_DIR)

proc eco_fail {message} {
  puts "ECO: $message"
  exit 1
}

# DONT-TOUCH
# The DEF carries no dont-touch, so the untaken spares get theirs back from the patched database.
set count 0
set kept [open $eco_dir/dont_touch.txt]
while {[gets $kept line] >= 0} {
  lassign $line kind name
  if {$kind == "instance"} {
    set object [$block findInst $name]
  } elseif {$kind == "net"} {
    set object [$block findNet $name]
  } else {
    eco_fail "unreadable line in dont_touch.txt: $line"
  }
  if {$object == "NULL"} {
    eco_fail "no $kind $name in the spliced DEF"
  }
  $object setDoNotTouch 1
  incr count
}
close $kept
puts "ECO: dont-touch set again on $count cells and nets"
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CHECKS
# Every net with two or more pins must be routed, and the wiring must be whole and clean.
set changed [open $eco_dir/changed_nets.txt]
set changed_nets [split [string trim [read $changed]] "\n"]
close $changed
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    eco_fail "changed net $name is not in the spliced DEF"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    eco_fail "changed net $name has no wiring"
  }
}
set faults [check_wiring -verbose]
if {$faults != 0} {
  eco_fail "the spliced layout has $faults wiring faults"
}
set signal_layers [split $::env(SIGNAL_LAYERS) -]
detailed_route -check_only -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] -output_drc $eco_dir/final_drc.rpt
if {[file size $eco_dir/final_drc.rpt] > 0} {
  eco_fail "the spliced layout has routing violations, see final_drc.rpt"
}
puts "ECO: [llength $changed_nets] changed nets, wiring whole and no routing violations"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# EXTRACTED TIMING
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/metal_eco_timing.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
set timed [open $eco_dir/timed.txt]
lassign [split [read $timed] "\n"] timed_nets endpoints
close $timed
report_touched after $timed_nets $endpoints
