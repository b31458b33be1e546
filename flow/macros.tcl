set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# FIND SRAMS
set srams [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_group([0-3])[./]u_(list|pool)([01])[./]u_macro$} [$inst getName] -> group kind bank]} {
    error "macro [$inst getName] is not one of the group SRAMs"
  }
  dict set srams $group $kind$bank $inst
}
foreach group {0 1 2 3} {
  if {[llength [dict keys [dict get $srams $group]]] != 4} {
    error "group $group does not have four SRAMs"
  }
}

# CLUSTER GEOMETRY
# The macros are 42 um tall, which is no whole number of rows, so each sits on a row
# boundary a fraction of a row below the edge above it; no row fits in that sliver.
set sram_master [[dict get $srams 0 list0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_pitch_y [snap_up $sram_height 0 $row_height]
set upper_y [expr {$core_top - $sram_pitch_y}]
set lower_y [expr {$upper_y - $sram_pitch_y}]
set band_bottom $lower_y

# Clusters stand back to back, but the macros cover M4 wholly, and two such wide shapes
# need a spacing of at least 72 nm between them, so a gap of 0.1 um is kept.
set channel $::env(SRAM_CHANNEL)
set back_gap 0.1
set cluster_west $core_left
set clusters {}
foreach group {0 1 2 3} {
  set west_x [snap_up $cluster_west $core_left $site_width]
  set east_x [snap_up [expr {$west_x + $sram_width + $channel}] $core_left $site_width]
  set cluster_east [expr {$east_x + $sram_width}]
  lappend clusters [list $west_x $cluster_east]
  puts "CLUSTER group $group x [format %.3f $west_x] to [format %.3f $cluster_east], channel [format %.3f [expr {$east_x - $west_x - $sram_width}]] um"

  # Lists in the lower row, next to the group logic, and pools above them. The west
  # column is mirrored so that both columns face their pins into the channel.
  place_macro -macro_name [[dict get $srams $group list0] getName] -location [list $west_x $lower_y] -orientation MY
  place_macro -macro_name [[dict get $srams $group list1] getName] -location [list $east_x $lower_y] -orientation R0
  place_macro -macro_name [[dict get $srams $group pool0] getName] -location [list $west_x $upper_y] -orientation MY
  place_macro -macro_name [[dict get $srams $group pool1] getName] -location [list $east_x $upper_y] -orientation R0
  set cluster_west [expr {$cluster_east + $back_gap}]
}
if {$cluster_west > $core_right} {
  error "the SRAM band needs [format %.3f [expr {$cluster_west - $core_left}]] um, the core is [format %.3f [expr {$core_right - $core_left}]] um wide"
}

# HALOS
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
dict for {group banks} $srams {
  dict for {bank inst} $banks {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# GAPS IN THE BAND
# A gap between clusters, or between the last cluster and the east edge, that leaves row
# pieces under 10 um beside the halos is closed by a hard blockage.
set min_gap [expr {2 * $halo + 10.0}]
set gaps {}
for {set i 1} {$i < 4} {incr i} {
  lappend gaps [list [lindex $clusters [expr {$i - 1}] 1] [lindex $clusters $i 0]]
}
lappend gaps [list [lindex $clusters 3 1] $core_right]
foreach gap $gaps {
  lassign $gap gap_left gap_right
  if {$gap_right - $gap_left > 0.001 && $gap_right - $gap_left < $min_gap} {
    odb::dbBlockage_create $block [expr {round($gap_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
      [expr {round($gap_right * $dbu)}] [expr {round($core_top * $dbu)}]
    puts "BLOCKAGE x [format %.3f $gap_left] to [format %.3f $gap_right] in the SRAM band"
  }
}
