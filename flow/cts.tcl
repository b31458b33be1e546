source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/place.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# LVT CLOCK GATES
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t_)(R|SL)$} $master_name -> stem flavour]} {
    $inst swapMaster [$db findMaster ${stem}L]
  }
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off here and hung on the register tree afterwards.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# TREE
set cts_options [list -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) 0] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none]
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the same net as the
# nearest leaf buffer of its own ungated clock, so that it sits at the depth of the registers
# around it. The SRAM clock pin loads about 25 fF, so that buffer is the strongest of the tree.
proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers [list [$driver getInst] [tree_source $net]]
      break
    }
  }
}
set sram_buffers 0
set sram_buffer_master [$db findMaster [lindex $::env(CTS_BUFFERS) 0]]
dict for {inst original} $sram_clocks {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_buffers {
    lassign $leaf buffer source
    if {[$source getName] ne [$original getName]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of [$original getName] for [$inst getName]"
  }
  # Where registers sit mostly behind clock gates, the nearest leaf that clocks registers is far
  # from the SRAM, and the wire to it makes the SRAM the latest sink of the tree. The buffer then
  # takes the net one level up the tree (SRAM_CLOCK_LEVELS_UP), ahead of the leaf's own delay.
  set source_net [[$best findITerm A] getNet]
  for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS_UP)} {incr level} {
    set driver [$source_net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      break
    }
    set source_net [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_[incr sram_buffers]]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set net [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "SRAM [$inst getName] on [$buffer getName] from [$source_net getName], beside [$best getName] [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
detailed_placement

# UPPER LEVELS
# Nets between tree cells are given a double width and spacing rule, and the leaf nets keep the
# default rule. The router draws every segment of the rule's nets at the default width.
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [$master isSequential])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr upper_nets
  }
}
puts "CTS $upper_nets upper clock nets on the double rule"

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1

write_db $::env(LAYOUT_DIR)/cts.odb
