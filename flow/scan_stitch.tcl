set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# FLOPS BY CLOCK
set divided_flops {}
set core_flops {}
set flop_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  dict set flop_clock $inst [lsort $clocks]
  if {[lsearch -exact $clocks axi_clk] >= 0} {
    lappend divided_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# CHAIN ORDER
# A chain runs north through the west half of its stripe and back south through the east
# half, snaking across bands 3 um tall, so that it starts and ends near the south edge.
proc chain_order {flops} {
  set band [expr {round(3.0 * [[ord::get_db_block] getDefUnits])}]
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      lappend north [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    } else {
      lappend south [list $inst [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $north $south] {
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# The divided-clock registers take the last chain, and the core registers are parted into
# stripes west to east, one for each remaining chain.
set chain_count $::env(SCAN_CHAINS)
set core_chains [expr {$chain_count - 1}]
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last]]
}
lappend chains [chain_order $divided_flops]

# STITCH
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_[incr ::scan_nets]]
    $iterm connect $net
  }
  return $net
}

set scan_nets 0
set lockups 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain_file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous_net
  }
  set previous_flop ""
  set length 0.0
  foreach inst $flops {
    # A hop between clocks goes through a latch that is open while the sending clock is low.
    if {$previous_flop ne "" && [dict get $flop_clock $previous_flop] ne [dict get $flop_clock $inst]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_[incr lockups]]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_net_[incr scan_nets]]
      [$latch findITerm Q] connect $previous_net
    }
    [$inst findITerm SI] connect $previous_net
    if {$previous_flop ne ""} {
      lassign [$previous_flop getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    set previous_net [output_net $block [$inst findITerm QN]]
    set previous_flop $inst
    puts $chain_file "$chain [$inst getName]"
  }

  # The RTL ties the scan outputs low; the tie cell goes once nothing else uses it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "SCAN chain $chain: [llength $flops] flops on [lindex [dict get $flop_clock [lindex $flops 0]] 0], hops [format %.0f $length] um"
}
close $chain_file
puts "SCAN $lockups lockup latches"
