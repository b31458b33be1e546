# FLOORPLAN OF THE COMPACT DERIVATIVE
# The released floorplan steps on the derivative's fixed outline and channel width (outline, SRAM
# band, taps, grid with its bump map, scan swap), then the pins: every signal pin stays on its
# frozen edge and in its frozen order along it, spread over the span that the specification
# gives that edge in the smaller outline.
source flow/floorplan.tcl

set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set clearance [expr {round($::env(PIN_EDGE_CLEARANCE) * $dbu)}]

# BAND BOTTOM
# The west and east pins stand below the lowest SRAM's halo.
set band_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin] - [$halo yMin])}]
  }
}
if {$band_bottom >= $die_height} {
  error "no SRAM in the floorplan"
}

# FROZEN PINS
# Each signal pin of the frozen DEF: its edge, its place along the edge and its shape.
set handle [open $::env(PIN_ORDER_DEF)]
set text [read $handle]
close $handle
if {![regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> frozen_width frozen_height]} {
  error "no DIEAREA from the origin in $::env(PIN_ORDER_DEF)"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  error "no PINS section in $::env(PIN_ORDER_DEF)"
}
set edges [dict create west {} east {} south {} north {}]
foreach entry [split $pin_section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2] ||
      ![regexp {PLACED \( (-?[0-9]+) (-?[0-9]+) \) N\s*$} [string trim $entry] -> x y]} {
    error "pin $name of $::env(PIN_ORDER_DEF) has no single upright shape: [string trim $entry]"
  }
  set name [string map {\\ {}} $name]
  if {$x < $dbu / 2} {
    dict lappend edges west [list $y $name $layer $x1 $y1 $x2 $y2 $x $y]
  } elseif {$x > $frozen_width - $dbu / 2} {
    dict lappend edges east [list $y $name $layer $x1 $y1 $x2 $y2 $x $y]
  } elseif {$y < $dbu / 2} {
    dict lappend edges south [list $x $name $layer $x1 $y1 $x2 $y2 $x $y]
  } elseif {$y > $frozen_height - $dbu / 2} {
    dict lappend edges north [list $x $name $layer $x1 $y1 $x2 $y2 $x $y]
  } else {
    error "pin $name of $::env(PIN_ORDER_DEF) is on no edge"
  }
}
if {[llength [dict get $edges north]]} {
  error "the frozen layout has pins on the north edge, which the derivative keeps for the SRAM band"
}

# SPANS
# west and east: from the core's south edge to the band's halo; south: the whole core width.
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set spans [dict create \
  west [list [expr {$core_y0 + $clearance}] [expr {$band_bottom - $clearance}]] \
  east [list [expr {$core_y0 + $clearance}] [expr {$band_bottom - $clearance}]] \
  south [list [expr {$core_x0 + $clearance}] [expr {$core_x1 - $clearance}]]]

proc track_coordinates {block tech layer_name axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$grid eq "NULL" || $grid eq ""} {
    error "no tracks on $layer_name"
  }
  return [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
}

proc nearest {values target} {
  set low 0
  set high [expr {[llength $values] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] < $target} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set a [lindex $values $low]
  set b [lindex $values $high]
  return [expr {abs($a - $target) <= abs($b - $target) ? $a : $b}]
}

# PLACE
# Pins of an edge are spread evenly over its span in their frozen order, each centred on a track
# of its own layer, with the frozen shape and its frozen distance from the edge.
set placed [dict create]
foreach edge {west east south} {
  set pins [lsort -integer -index 0 [dict get $edges $edge]]
  lassign [dict get $spans $edge] low high
  set count [llength $pins]
  set pitch [expr {double($high - $low) / $count}]
  set previous -1
  set index 0
  foreach pin $pins {
    lassign $pin position name layer_name x1 y1 x2 y2 x y
    set axis [expr {$edge eq "south" ? "x" : "y"}]
    set tracks [track_coordinates $block $tech $layer_name $axis]
    set along [nearest $tracks [expr {round($low + ($index + 0.5) * $pitch)}]]
    if {$along <= $previous} {
      error "pins $name and the one before it fall on one track of $layer_name"
    }
    set previous $along
    switch $edge {
      west { set px $x; set py $along }
      east { set px [expr {$x - $frozen_width + $die_width}]; set py $along }
      south { set px $along; set py $y }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "pin $name of $::env(PIN_ORDER_DEF) is not in the netlist"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
      [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
    $bpin setPlacementStatus PLACED
    dict set placed $name $edge
    incr index
  }
  puts "PINS $edge: $count pins from [format %.3f [expr {double($low) / $dbu}]] to [format %.3f [expr {double($high) / $dbu}]] um, pitch [format %.3f [expr {$pitch / $dbu}]] um"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pin [$bterm getName] is not in $::env(PIN_ORDER_DEF)"
  }
}
puts "PINS [dict size $placed] signal pins placed in the frozen order"

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
