add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays put V6 cuts 34 nm apart, under the 45 nm that the rule deck
# wants, and V8 arrays break the GDS wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply stripes run east to west on M4, under the M5 straps of the core grid.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMPS
# VDD and VSS bumps each stand on a 40 um grid, VSS offset by half a pitch in both
# directions. Each bump is a 16 um pad that feeds every M9 strap of its net beneath it.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set bump_file [open $::env(LAYOUT_DIR)/bumps.toml w]
puts $bump_file "\[power\]"
foreach {net_name start} {VDD 20.0 VSS 0.0} {
  set points {}
  for {set bump_x $start} {$bump_x <= $die_width} {set bump_x [expr {$bump_x + 40.0}]} {
    for {set bump_y $start} {$bump_y <= $die_height} {set bump_y [expr {$bump_y + 40.0}]} {
      foreach strap_x [lsort -unique -real [dict get $straps $net_name]] {
        if {abs($strap_x - $bump_x) > 8.0} {
          continue
        }
        foreach step {-8.0 -4.0 0.0 4.0 8.0} {
          set point_y [expr {$bump_y + $step}]
          if {$point_y > 0.0 && $point_y < $die_height} {
            lappend points "\[\"M9\", [format %.3f $strap_x], [format %.3f $point_y]\]"
          }
        }
      }
    }
  }
  puts $bump_file "sources.$net_name = \[[join $points {, }]\]"
}
close $bump_file
