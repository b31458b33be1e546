set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# SRAM BAND
# The band runs from the lowest halo to the core's north edge. Its channels are the gaps that
# neither a macro with its halo nor a hard blockage covers.
set band_bottom [$core yMax]
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set band_bottom [expr {min($band_bottom, [$box yMin] - [$halo yMin])}]
    lappend covers [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}]]
  }
}
if {![llength $covers]} {
  error "no SRAM in the floorplan"
}
set band_top [$core yMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] > $band_bottom && [$box yMin] < $band_top} {
    lappend covers [list [$box xMin] [$box xMax]]
  }
}

set channels {}
set reach [$core xMin]
foreach cover [lsort -integer -index 0 $covers] {
  lassign $cover x0 x1
  if {$x0 > $reach} {
    lappend channels [list $reach $x0]
  }
  set reach [expr {max($reach, $x1)}]
}
if {$reach < [$core xMax]} {
  lappend channels [list $reach [$core xMax]]
}

# GRID POINTS
# Islands are numbered by place: the strip row by row from the southwest corner, then each
# channel from west to east and south to north.
set columns $::env(SPARE_STRIP_COLUMNS)
set rows $::env(SPARE_STRIP_ROWS)
set per_channel $::env(SPARE_CHANNEL_ISLANDS)
set islands {}
set strip_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set strip_height [expr {double($band_bottom - [$core yMin]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend islands [list strip \
      [expr {round([$core xMin] + ($column + 0.5) * $strip_width)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $strip_height)}]]
  }
}
set channel_pitch [expr {double($band_top - $band_bottom) / $per_channel}]
set channel_number 0
foreach channel $channels {
  lassign $channel x0 x1
  for {set step 0} {$step < $per_channel} {incr step} {
    lappend islands [list "channel $channel_number" [expr {($x0 + $x1) / 2}] \
      [expr {round($band_bottom + ($step + 0.5) * $channel_pitch)}]]
  }
  incr channel_number
}
puts "SPARE [llength $channels] channels, [llength $islands] islands"

# MIX
set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || ![string is integer -strict $count] || ![regexp {^([A-Z0-9]+)x} $master_name -> kind]} {
    error "spare mix entry $entry names no master and count"
  }
  lappend mix [list $master [string tolower $kind] $count]
}

# NOR2 and OAI22 inputs are tied high and all others low, the flops' D among them, so that
# every series stack of transistors is off and leaks least.
set high_kinds {nor2 oai22}

# ISLANDS
# Each island's cells are packed in four rows around its grid point, one site apart, widest
# first into the shortest row. Legalizing then moves them little.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "clk or scan_en has no net"
}
set lines 4
set spares {}
set spare_area 0
set number 0
foreach island $islands {
  lassign $island region grid_x grid_y
  set island_name spare_[format %02d $number]
  set low_net [odb::dbNet_create $block ${island_name}_low]
  set high_net [odb::dbNet_create $block ${island_name}_high]
  set cells {}
  foreach item $mix {
    lassign $item master kind count
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${island_name}_${kind}_$index]
      lappend cells $inst
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        switch -glob $kind,$pin {
          tielo,L { $iterm connect $low_net }
          tiehi,H { $iterm connect $high_net }
          sdfh,CLK { $iterm connect $clock_net }
          sdfh,SE { $iterm connect $scan_enable }
          sdfh,SI - sdfh,QN { }
          default {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$kind in $high_kinds ? $high_net : $low_net}]
            }
          }
        }
      }
    }
  }

  set widths [lrepeat $lines 0]
  set members [lrepeat $lines {}]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set line 0
    for {set other 1} {$other < $lines} {incr other} {
      if {[lindex $widths $other] < [lindex $widths $line]} {
        set line $other
      }
    }
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth] + 2 * $site_width}]
    lset members $line [concat [lindex $members $line] [list $inst]]
  }
  set base_row [expr {([$core yMin] + ($grid_y - [$core yMin]) / $row_height * $row_height) - $lines / 2 * $row_height}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$base_row + $line * $row_height}]
    set x [expr {$grid_x - [lindex $widths $line] / 2}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width + $site_width}]
    set orient R0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
        set orient [$row getOrient]
      }
    }
    foreach inst [lindex $members $line] {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth] + 2 * $site_width}]
    }
  }
  lappend spares {*}$cells
  puts "SPARE island [format %02d $number] $region at ([format %.3f [expr {double($grid_x) / $dbu}]], [format %.3f [expr {double($grid_y) / $dbu}]]), [llength $cells] cells"
  incr number
}

# LEGALIZE AND FIX
# Legalizing also moves every other cell onto the rows. That costs nothing, since the
# timing-driven placement that follows starts afresh and only the fixed spares keep their places.
set spare_names {}
set wanted {}
foreach inst $spares {
  lappend spare_names [$inst getName]
  lappend wanted [$inst getLocation]
}
set_placement_padding -instances [get_cells $spare_names] -left 1 -right 1
detailed_placement

set moved 0
foreach inst $spares location $wanted {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {max($moved, abs($x1 - $x0) + abs($y1 - $y0))}]
  $inst setPlacementStatus FIRM  ;# written as FIXED in DEF
}

set untouched {}
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend untouched [$inst getName]
  }
}
set_dont_touch $untouched
puts "SPARE [llength $spares] cells, [format %.1f [expr {double($spare_area) / $dbu / $dbu}]] um2, moved at most [format %.3f [expr {double($moved) / $dbu}]] um by legalizing, [llength $untouched] kept from repair"
