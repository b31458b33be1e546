set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
tapcell -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -distance $::env(TAP_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ROW PIECES WITHOUT TAPS
# tapcell leaves short pieces beside macros untapped. Such a piece gets a tap at each end
# here, and any stretch of a well that is still out of reach gets one in the middle.
proc row_taps {block tap_master} {
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  return $taps
}

proc add_tap {block tap_master row x} {
  set site [[$row getSite] getWidth]
  set left [[$row getBBox] xMin]
  set inst [odb::dbInst_create $block $tap_master TAP_EXTRA_[incr ::extra_taps]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$left + (($x - $left) / $site) * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus LOCKED
}

proc taps_at {taps y} {
  if {[dict exists $taps $y]} {
    return [dict get $taps $y]
  }
  return {}
}

set extra_taps 0
set tap_width [$tap_master getWidth]
set row_step [expr {round($row_height * $dbu)}]
set reach [expr {round($::env(TAP_REACH) * $dbu)}]
set taps [row_taps $block $tap_master]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set left [$box xMin]
  set right [expr {[$box xMax] - $tap_width}]
  set own {}
  foreach x [taps_at $taps $y] {
    if {$x >= $left && $x <= $right} {
      lappend own $x
    }
  }
  if {[llength $own] == 0} {
    add_tap $block $tap_master $row $left
    if {$right >= $left + $tap_width} {
      add_tap $block $tap_master $row $right
    }
    continue
  }
  foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
    set well [lsort -integer [concat [taps_at $taps $y] [taps_at $taps $neighbour]]]
    set previous [expr {$left - $reach}]
    foreach x [concat $well [expr {$right + $reach}]] {
      if {$x > $left - $reach && $x - $previous > 2 * $reach && $previous < $right} {
        add_tap $block $tap_master $row [expr {max($left, min($right, ($x + $previous) / 2))}]
      }
      set previous $x
    }
  }
}
puts "TAPS $extra_taps taps added to row pieces that tapcell left short of taps"
