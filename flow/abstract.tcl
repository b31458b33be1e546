# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$::env(DESIGN_NAME).lef

# PIN ORDER
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list [$bterm getName] $edge $along [[$box getTechLayer] getName] $x $y]
    }
  }
}
set pin_file [open $::env(HANDOFF_OUT)/$::env(DESIGN_NAME).pins w]
puts $pin_file [format "%-20s %-6s %5s %-5s %10s %10s" pin edge order layer x_um y_um]
foreach edge {west south east north} {
  set order 0
  foreach pin [lsort -integer -index 2 [lsearch -all -inline -index 1 $pins $edge]] {
    lassign $pin name - - layer x y
    puts $pin_file [format "%-20s %-6s %5d %-5s %10.3f %10.3f" $name $edge [incr order] $layer \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $pin_file
