# Worst setup at the slow corner and worst hold at the fast corner, through each touched net and
# at each endpoint whose logic changed. Nets without a timed path, such as ties, are left out.
# At the endpoints only paths from registers are reported, since the change adds none from ports.
proc report_touched {label nets pins} {
  foreach {check delay corner} {setup max slow hold min fast} {
    foreach net $nets {
      set object [get_nets -quiet $net]
      if {$object == ""} {
        puts "ECO: $label $check $corner: no net $net"
        exit 1
      }
      foreach path [find_timing_paths -through $object -path_delay $delay -corner $corner] {
        puts [format "ECO: %s %s %s through %s: %.1f ps at %s" $label $check $corner $net \
          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
    foreach pin $pins {
      set paths [find_timing_paths -from [all_registers] -to [get_pins $pin] -path_delay $delay -corner $corner]
      if {$paths == ""} {
        puts "ECO: $label $check $corner at $pin: no timed path"
      }
      foreach path $paths {
        puts [format "ECO: %s %s %s at %s: %.1f ps from %s" $label $check $corner $pin \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
