source flow/libraries.tcl
read_db $::env(METAL_ECO_START_DB)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
source flow/metal_eco_timing.tcl

set block [ord::get_db_block]
set eco_dir $::env(LAYOUT_DIR)

proc eco_fail {message} {
  puts "ECO: $message"
  exit 1
}

# A register is found by its RTL name, which synthesis follows with '$' and the kind of flop.
# A tie cell beside it may carry the same name with a suffix.
proc register {name} {
  set name [string map {\[ \\[ \] \\]} $name]
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0 && [[$inst getMaster] findMTerm CLK] != "NULL"} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    eco_fail "register $name matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    eco_fail "[$inst getName]/$pin is unconnected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "net [$net getName] has no cell driver"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "[$inst getName] has no output"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Function of a cell's single output, as its Liberty gives it (A*B, !A, A, 0).
proc function {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  set functions {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port direction] == "output"} {
      lappend functions [get_property $port function]
    }
  }
  return [lindex $functions 0]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

# TOUCHED LOGIC
set event_register [register u_input.event_stalled]
set enable_register [register u_registers.control_enable]
set status_register [register "u_registers.status\[4\]"]
set clear_register [register u_registers.counter_clear]

set stall_condition [pin_net $event_register D]
set enable_inverted [pin_net $enable_register QN]
set event_inverted [pin_net $event_register QN]
set status_inverted [pin_net $status_register QN]
set status_constant [pin_net $status_register D]
set clear_inverted [pin_net $clear_register QN]

set stall_driver [driver $stall_condition]
puts "ECO: [$event_register getName]/D is driven by [[$stall_driver getInst] getName]\
  ([[[$stall_driver getInst] getMaster] getName], [function [$stall_driver getInst]])"

# STATUS[4] is kept by synthesis with a constant D, and its QN already reaches the read
# multiplexer. A scan input is not a functional load.
if {![regexp {^[01]$} [function [[driver $status_constant] getInst]]]} {
  eco_fail "[$status_register getName]/D is not tied to a constant"
}
set read_loads 0
foreach iterm [loads $status_inverted] {
  if {[[$iterm getMTerm] getName] != "SI"} {
    incr read_loads
  }
}
if {$read_loads == 0} {
  eco_fail "[$status_register getName]/QN has no load but the scan chain, so STATUS bit 4 has no read path"
}
puts "ECO: [$status_register getName]/QN drives $read_loads loads besides the scan chain before the change"

# COUNTER CLEAR
# The counters clear on clear_or_reset, the inverse of AND2(reset_n, counter_clear QN). After
# layout, buffers and inverter pairs may stand in any of these nets, so the search walks through
# them and keeps track of the polarity.
proc follow {start} {
  set reached {}
  set visited [dict create]
  set pending [list [list $start 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    lappend reached $item
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set kind [function $inst]
      if {$kind != "A" && $kind != "!A"} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output != "NULL" && [$output getNet] != "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ ($kind == "!A")}]]
      }
    }
  }
  return $reached
}

set clear_gates {}
foreach item [follow $clear_inverted] {
  lassign $item net inverted
  foreach iterm [loads $net] {
    if {!$inverted && [function [$iterm getInst]] == "A*B"} {
      lappend clear_gates [list [$iterm getInst] $iterm]
    }
  }
}
if {[llength $clear_gates] != 1} {
  eco_fail "[$clear_register getName]/QN reaches [llength $clear_gates] AND2 gates, not the one that forms the counters' clear"
}
lassign [lindex $clear_gates 0] clear_gate clear_gate_input
set reset_side [pin_net $clear_gate [expr {[[$clear_gate_input getMTerm] getName] == "A" ? "B" : "A"}]]
set clear_kept [[output_of $clear_gate] getNet]

# Nets that carry clear_or_reset itself lie behind an odd number of inverters from the AND2.
set clear_nets {}
foreach item [follow $clear_kept] {
  lassign $item net inverted
  if {$inverted} {
    lappend clear_nets $net
  }
}
if {[llength $clear_nets] == 0} {
  eco_fail "no inverter follows [$clear_gate getName] ([[$clear_gate getMaster] getName]), so clear_or_reset is not in the netlist"
}
set fanout 0
foreach net $clear_nets {
  incr fanout [llength [loads $net]]
}
puts "ECO: counter clear: [$clear_gate getName] ([function $clear_gate]) takes [$clear_inverted getName] and\
  [$reset_side getName]; clear_or_reset is on [llength $clear_nets] nets with $fanout loads"

# SPARE CELLS
# Spares are named spare_<island>_<cell>_<number>. Gates, buffers and ties carry a dont-touch,
# which is cleared on the cells taken. One TIELO and one TIEHI per island tie every spare input.
set spares [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
    continue
  }
  if {![string match -nocase "$kind*" [[$inst getMaster] getName]]} {
    eco_fail "spare [$inst getName] is a [[$inst getMaster] getName]"
  }
  if {$kind == "tielo" || $kind == "tiehi"} {
    dict set ties $island $kind [[output_of $inst] getNet]
  } elseif {[$inst isDoNotTouch]} {
    dict lappend spares $kind $inst
  }
}
if {[dict size $ties] == 0} {
  eco_fail "the start database has no spare cells"
}
puts "ECO: [dict size $ties] spare islands"

set taken {}
proc take {kind place} {
  if {![dict exists $::spares $kind]} {
    eco_fail "no spare $kind in the start database"
  }
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {[lsearch $::taken $inst] >= 0} {
      continue
    }
    set gap [distance [centre $inst] $place]
    if {$best == "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best == ""} {
    eco_fail "no spare $kind left"
  }
  lappend ::taken $best
  $best setDoNotTouch 0
  lassign [centre $best] x y
  puts "ECO: took [$best getName] ([[$best getMaster] getName]) at ([microns $x], [microns $y]),\
    [microns $best_gap] um from the centre of the pins that it serves"
  return $best
}

# Every net that gains or loses a pin loses its wiring at once. The route adds it again in a
# session that holds every other net fixed.
set touched_nets [dict create]
proc unwire {net} {
  dict set ::touched_nets [$net getName] 1
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      eco_fail "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] != "NULL"} {
      unwire [$iterm getNet]
      $iterm disconnect
    }
    unwire $net
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    eco_fail "cannot create net $name"
  }
  return $net
}

proc island_tie {inst kind} {
  regexp {^spare_([^_]+)_} [$inst getName] -> island
  if {![dict exists $::ties $island $kind]} {
    eco_fail "island $island has no $kind"
  }
  return [dict get $::ties $island $kind]
}

# SPARE CHOICE
# Each gate is the free spare of its kind nearest to the centre of the pins that it will serve.
set place [centroid [list $stall_driver [$enable_register findITerm QN] [$event_register findITerm D]]]
set inverter [take inv $place]
set nor [take nor2 $place]

# The AOI22 serves both QN outputs, the clear and status[4]'s D. The clear_or_reset pin nearest to
# status[4] stands for the clear while the AOI22 is chosen.
proc nearest_pin {nets place} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gap [distance [centre $iterm] $place]
      if {$best == "" || $gap < [lindex $best 1]} {
        set best [list $iterm $gap $net]
      }
    }
  }
  return $best
}
set status_pin [$status_register findITerm D]
lassign [nearest_pin $clear_nets [centre $status_pin]] clear_pin
set place [centroid [list [$status_register findITerm QN] [$event_register findITerm QN] $status_pin $clear_pin]]
set aoi [take aoi22 $place]

# The clear is tapped from the clear_or_reset net nearest to the AOI22, unless a spare NAND2 of the
# AND2's two inputs needs less new wire. Either way one long wire remains, and the tap reroutes a
# net of many loads, so the NAND2 is taken only where it saves wire.
lassign [nearest_pin $clear_nets [centre $aoi]] clear_pin clear_gap clear_tap
set clear_gate_other [$clear_gate findITerm [expr {[[$clear_gate_input getMTerm] getName] == "A" ? "B" : "A"}]]
set nand_pins [list $clear_gate_input $clear_gate_other [$aoi findITerm B1]]
set nand_place [centroid $nand_pins]
set nand_gap 0
foreach iterm $nand_pins {
  incr nand_gap [distance [centre $iterm] $nand_place]
}
puts "ECO: clear_or_reset: a tap of [$clear_tap getName] ([llength [loads $clear_tap]] loads) needs about\
  [microns $clear_gap] um of new wire, a spare NAND2 beside the pins about [microns $nand_gap] um"
set nand ""
set timed_nets [list [$stall_condition getName] [$enable_inverted getName] [$event_inverted getName] \
  [$status_inverted getName]]
if {$clear_gap <= $nand_gap} {
  puts "ECO: clear_or_reset is tapped from [$clear_tap getName]"
  lappend timed_nets [$clear_tap getName]
} else {
  puts "ECO: clear_or_reset is made again by a spare NAND2"
  set nand [take nand2 $nand_place]
  lappend timed_nets [$reset_side getName] [[$clear_gate_input getNet] getName]
}

# TIMING BEFORE
# Extracted on the routed start, through the nets that gain or lose a pin and at the two
# registers whose D input changes.
set endpoints [list "[$event_register getName]/D" "[$status_register getName]/D"]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/start.spef
read_spef -corner slow $eco_dir/start.spef
read_spef -corner fast $eco_dir/start.spef
report_touched before $timed_nets $endpoints

# STALL EVENT WITH ENABLE
# D = stall condition AND control_enable, built as NOR2(NOT condition, control_enable QN).
set condition_inverted [new_net n_enable_stall]
set event_next [new_net event_stalled_next]
connect $inverter [list A $stall_condition Y $condition_inverted]
connect $nor [list A $condition_inverted B $enable_inverted Y $event_next]
connect $event_register [list D $event_next]

# STICKY STALLED BIT
# D = (status[4] OR event) AND NOT clear_or_reset, built as AOI22 of the two QN outputs and of
# clear_or_reset with the island's TIEHI.
if {$nand != ""} {
  set clear_tap [new_net clear_or_reset_status]
  connect $nand [list A $reset_side B [$clear_gate_input getNet] Y $clear_tap]
}
set status_next [new_net status_stalled_next]
connect $aoi [list A1 $status_inverted A2 $event_inverted B1 $clear_tap B2 [island_tie $aoi tiehi] \
  Y $status_next]
connect $status_register [list D $status_next]

# HOLD
# The enable term and the sticky loop are short paths from registers. The new wires exist only as
# a placement estimate here, so an endpoint that comes within the flow's hold margin at the fast
# corner gets a spare buffer in front of its D pin.
estimate_parasitics -placement
foreach pin $endpoints register [list $event_register $status_register] {
  set path [lindex [find_timing_paths -from [all_registers] -to [get_pins $pin] -path_delay min -corner fast] 0]
  if {$path == "" || [get_property $path slack] >= $::env(HOLD_MARGIN)} {
    continue
  }
  puts [format "ECO: hold at %s is %.1f ps on the estimate, a spare buffer goes in front" $pin \
    [get_property $path slack]]
  set buffer [take buf [centre [$register findITerm D]]]
  set delayed [new_net "[$buffer getName]_out"]
  set next [pin_net $register D]
  connect $buffer [list A $next Y $delayed]
  connect $register [list D $delayed]
  estimate_parasitics -placement
}

# CHANGED NETS
set changed [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
  puts $changed $name
  puts "ECO: changed net $name, [llength [[$block findNet $name] getITerms]] pins"
}
close $changed
puts "ECO: [llength $taken] spare cells taken, [dict size $touched_nets] nets changed"

# The DEF does not keep dont-touch, so the final session sets it again from this list.
set kept [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $kept "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $kept "net [$net getName]"
  }
}
close $kept

# TIMING AFTER
# On the placement estimate here, and extracted in the final session.
lappend timed_nets [$condition_inverted getName] [$event_next getName] [$status_next getName]
report_touched estimate $timed_nets $endpoints
set timed [open $eco_dir/timed.txt w]
puts $timed $timed_nets
puts $timed $endpoints
close $timed

write_verilog $eco_dir/patched.v
write_def $eco_dir/patched.def
