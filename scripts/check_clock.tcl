foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_DB)]_clock.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# SINK PINS
# Clock gates are left out: the tree reaches them early on purpose, ahead of their own branch.
set sinks {}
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
      lappend sinks [list [get_name $clock] $pin]
    }
  }
}

# Returns, for each clock, its sinks sorted by latest rising arrival. An arrival that does not
# read as a number stops the check, so that an unclocked or untimed sink never passes.
proc sink_arrivals {sinks} {
  set arrivals [dict create]
  foreach sink $sinks {
    lassign $sink clock pin
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL no arrival at [get_full_name $pin] on $clock (read \"$arrival\")"
      exit 1
    }
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  }
  dict for {clock list} $arrivals {
    dict set arrivals $clock [lsort -real -index 0 $list]
  }
  return $arrivals
}

# INSERTION WITH LATE DERATE
# The constraints' 5% OCV derates stay on here, so the latest arrival is the one that sign-off
# times the registers against.
set derated [sink_arrivals $sinks]

# TREE WITHOUT DERATES
# Skew is read without the derates, which time the data paths and would count as skew here.
unset_timing_derate
set nominal [sink_arrivals $sinks]

set limits {clk 350 axi_clk 420}
set skew_limit 80
set misses 0
dict for {clock insertion_limit} $limits {
  if {![dict exists $derated $clock] || ![dict exists $nominal $clock]} {
    puts "FAIL $clock reaches no register clock pin"
    exit 1
  }
  set sorted [dict get $nominal $clock]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  lassign [lindex [dict get $derated $clock] end] latest_derated latest_derated_pin

  # A derated figure no later than the plain one means the constraints set no late derate.
  if {$latest_derated <= $latest} {
    puts [format "FAIL %s late-derated insertion %.1f ps is not above %.1f ps without derates" \
      $clock $latest_derated $latest]
    exit 1
  }

  set skew [expr {$latest - $earliest}]
  set verdict [expr {$latest_derated <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "%s %s insertion %.1f ps late-derated (limit %d), %.1f ps without derates, earliest %.1f ps, skew %.1f ps (limit %d), %d sinks" \
    $verdict $clock $latest_derated $insertion_limit $latest $earliest $skew $skew_limit [llength $sorted]]
  puts "  earliest at $earliest_pin, latest at $latest_pin, latest derated at $latest_derated_pin"
}
if {$misses > 0} {
  exit 1
}
