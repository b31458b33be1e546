# One corner alone is loaded, as in the sign-off session of that corner, so that the budgets
# resolve to the same reference registers there.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)/final.odb
set ::clock_tree_built 1

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(HANDOFF_WORK)/$::env(HANDOFF_MODE).$::env(HANDOFF_CORNER).spef
write_spef $spef
read_spef $spef

# PROJECT CONSTRAINTS
# Port budgets count from the mean clock arrival that the sign-off helper finds on the
# loaded layout, and it names the register nearest that mean.
set source_file $::env(HANDOFF_SOURCE_SDC)
read_sdc $source_file
set channel [open $source_file]
set text [read $channel]
close $channel

# RESOLVED BUDGETS
set references {}
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  set words {}
  foreach word [at_mean_arrival $clock] {
    if {[string match -* $word] || $word eq $clock} {
      lappend words $word
    } else {
      lappend words "\[get_pins {[get_full_name $word]}\]"
    }
  }
  dict set references $name [join $words]
  puts "HANDOFF $name: [join $words]"
}
if {![dict size $references]} {
  error "no port budget in $source_file counts from at_mean_arrival"
}

# STANDALONE COPY
set lines {}
foreach line [split [string trimright $text] \n] {
  if {[regexp {^\s*source\s} $line]} {
    lappend lines "# The routed clock tree is timed as built." "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {at_mean_arrival} $line]} {
    continue
  }
  dict for {name words} $references {
    set line [string map [list "{*}\$$name" $words] $line]
  }
  lappend lines $line
}
set result [join $lines \n]
if {[regexp -line {^.*(\{\*\}\$\w+|mean_clock_arrival|/opt/).*$|^\s*source\s.*$} $result leftover]} {
  error "the hand-off constraints still depend on the session: $leftover"
}
set target [open $::env(HANDOFF_SDC) w]
puts $target "# Written by flow/handoff_sdc.tcl from $source_file on $::env(HANDOFF_LAYOUT)/final.odb."
puts $target "# The port budgets count from the register nearest the mean clock arrival at the $::env(HANDOFF_CORNER) corner,\n# with extracted parasitics.\n"
puts $target $result
close $target
