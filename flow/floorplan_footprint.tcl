# FLOORPLAN IN THE FROZEN FOOTPRINT
# The released floorplan (outline, SRAMs, taps, grid and scan swap), with each signal pin then
# put back where the frozen final layout has it. The pin placer follows the netlist, so a new
# netlist of the same ports would otherwise move pins along the edges.
source flow/floorplan.tcl

set frozen_def $::env(FOOTPRINT_DEF)
set handle [open $frozen_def]
set text [read $handle]
close $handle
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  error "no PINS section in $frozen_def"
}

# Each signal pin of the frozen DEF has one shape on M4 or M5 and stands upright.
set frozen_pins [dict create]
foreach entry [split $pin_section ";"] {
  if {![regexp {^\s*- (\S+) } $entry -> name] || [regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2] ||
      ![regexp {PLACED \( (-?[0-9]+) (-?[0-9]+) \) N\s*$} [string trim $entry] -> x y]} {
    error "pin $name of $frozen_def has no single upright shape: [string trim $entry]"
  }
  dict set frozen_pins [string map {\\ {}} $name] [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set tech [[ord::get_db] getTech]
set moved 0
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $frozen_pins $name]} {
    error "pin $name is not in $frozen_def"
  }
  lassign [dict get $frozen_pins $name] layer_name x1 y1 x2 y2
  dict unset frozen_pins $name
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] shapes"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x1 && [$box yMin] == $y1 &&
      [$box xMax] == $x2 && [$box yMax] == $y2} {
    incr kept
    continue
  }
  odb::dbBPin_destroy [lindex $bpins 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  incr moved
}
if {[dict size $frozen_pins]} {
  error "pins of $frozen_def that the netlist lacks: [dict keys $frozen_pins]"
}
puts "FOOTPRINT $moved pins moved to their frozen places, $kept already there"

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
