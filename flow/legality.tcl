set block [ord::get_db_block]
set faults 0

# CELLS
if {[catch {check_placement -verbose} message]} {
  puts "PLACEMENT $message"
  incr faults
}

# MACROS
set dbu [$block getDefUnits]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set problems {}
  if {![$inst isPlaced]} {
    lappend problems "not placed"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {($x - [$core xMin]) % $site_width} {
    lappend problems "off the site grid"
  }
  if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "turned [$inst getOrient] across the rows"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$x < [$other_box xMax] && [$other_box xMin] < [$box xMax] && $y < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
  foreach problem $problems {
    puts "MACRO $name at ([format %.3f [expr {double($x) / $dbu}]], [format %.3f [expr {double($y) / $dbu}]]): $problem"
    incr faults
  }
}
puts "MACRO [llength $placed_macros] macros checked"

# SUPPLY PINS
# A supply pin that has lost its net is not a shape of the grid, so check_power_grid never sees it.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      incr faults
    }
  }
}
puts "SUPPLY $supply_pins supply pins checked"

# GRID
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "GRID no net $net_name"
    incr faults
    continue
  }
  if {[catch {check_power_grid -net $net_name -error_file $::env(LAYOUT_DIR)/grid_$net_name.rpt} result] || !$result} {
    puts "GRID $net_name is not connected: $result"
    incr faults
  }
}

# CONSTRAINTS
# Clock ports carry no port delay, and both resets are bounded by set_max_delay alone, as
# asynchronous inputs. Every other finding of check_setup is a fault.
set excused {rst_n s_axi_aresetn}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend excused [get_full_name $source]
  }
}
set setup_report $::env(LAYOUT_DIR)/check_setup.rpt
check_setup -verbose > $setup_report
set report [open $setup_report]
set heading ""
set listed 0
while {[gets $report line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> next_heading]} {
    if {$heading ne "" && !$listed} {
      puts "CONSTRAINT $heading"
      incr faults
    }
    set heading $next_heading
    set listed 0
    continue
  }
  set item [string trim $line]
  if {$item eq "" || [string match {\[*\]*} $item]} {
    continue
  }
  set listed 1
  if {$item in $excused} {
    continue
  }
  puts "CONSTRAINT $heading $item"
  incr faults
}
if {$heading ne "" && !$listed} {
  puts "CONSTRAINT $heading"
  incr faults
}
close $report

if {$faults} {
  error "$faults faults in the placed layout"
}
puts "LEGALITY placement, macros, supplies, grid and constraints clean"
