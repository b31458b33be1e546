set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BUMPS
# The power analysis feeds each rail at the points of its bump map, each on an M9 strap under a
# bump. Every point must still lie on a strap of its own net in this layout.
set channel [open $::env(HANDOFF_BUMPS)]
set text [read $channel]
close $channel
set bump_file [open $::env(HANDOFF_OUT)/$::env(DESIGN_NAME).bumps w]
puts $bump_file [format "%-4s %-5s %10s %10s" net layer x_um y_um]
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> points]} {
    error "$::env(HANDOFF_BUMPS) gives no sources for $net_name"
  }
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set count 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points] {
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set covered 0
    foreach {box_layer x0 y0 x1 y1} $boxes {
      if {$box_layer eq $layer && $point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      error "bump point $net_name $layer ($x, $y) lies on no $layer strap of $net_name"
    }
    puts $bump_file [format "%-4s %-5s %10.3f %10.3f" $net_name $layer $x $y]
    incr count
  }
  if {!$count} {
    error "$::env(HANDOFF_BUMPS) gives no points for $net_name"
  }
  puts "BUMPS $net_name: $count points on its $layer straps"
}
close $bump_file
