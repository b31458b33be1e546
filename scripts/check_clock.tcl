foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is judged at the slow corner on its own, without the OCV derates, which time the
# data paths and would count as skew here.
unset_timing_derate
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_DB)]_clock.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# SINK LATENCIES
# Clock gates are left out: the tree reaches them early on purpose, ahead of their own branch.
set latencies [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {!([$master isSequential] || [$master isBlock]) || [string match ICG* [$master getName]]} {
    continue
  }
  foreach pin_name {CLK clk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    foreach clock [get_property $pin clocks] {
      dict lappend latencies [get_name $clock] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}

set limits {clk 350 axi_clk 420}
set skew_limit 80
set misses 0
dict for {clock insertion_limit} $limits {
  if {![dict exists $latencies $clock]} {
    error "no register clock pin on $clock"
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "%s %s insertion %.1f ps (limit %d), earliest %.1f ps, skew %.1f ps (limit %d), %d sinks" \
    $verdict $clock $latest $insertion_limit $earliest $skew $skew_limit [llength $sorted]]
  puts "  earliest at $earliest_pin, latest at $latest_pin"
}
if {$misses > 0} {
  exit 1
}
