set block [ord::get_db_block]

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers, inverters and lockup latches
# to the next scan input, and ends at its scan_out port. SDFH has only QN, so every flop
# inverts, and the polarity column says whether a flop holds the bit shifted in or its complement.
proc scan_successor {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan net [$net getName] leads to [llength $found] scan inputs or ports, not one"
  }
  return [lindex $found 0]
}

set flops_on_chains {}
set scan_file [open $::env(HANDOFF_OUT)/$::env(DESIGN_NAME).scan w]
puts $scan_file [format "%-5s %-8s %-8s %s" chain position polarity instance]
set chain 0
while {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {
  set net [$scan_in getNet]
  set polarity 0
  set position 0
  set latches 0
  while 1 {
    lassign [scan_successor $net] kind object parity
    set polarity [expr {$polarity ^ $parity}]
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $flops_on_chains [$object getName]]} {
      error "[$object getName] is on scan chain $chain and on chain [dict get $flops_on_chains [$object getName]]"
    }
    dict set flops_on_chains [$object getName] $chain
    puts $scan_file [format "%-5d %-8d %-8s %s" $chain [incr position] [expr {$polarity ? "inverted" : "true"}] [string map {\\ ""} [$object getName]]]
    set net [[$object findITerm QN] getNet]
    set polarity [expr {!$polarity}]
  }
  if {$object ne "scan_out\[$chain\]"} {
    error "scan chain $chain ends at $object"
  }
  puts "SCAN chain $chain: $position flops, $latches lockup latches, scan_out[expr {$polarity ? " inverted" : ""}]"
  incr chain
}
close $scan_file

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $flops_on_chains [$inst getName]]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}
if {!$chain || !$scan_flops} {
  error "no scan chain or no scan flop in the layout"
}
puts "SCAN $chain chains hold all $scan_flops scan flops"
