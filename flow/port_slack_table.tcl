# PORT SLACK
# One row a port: its worst setup and hold slack over every path through it, or INF.
proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc write_port_slack {file_name} {
  set rows {}
  foreach port [get_ports *] {
    lappend rows [list [get_name $port] [get_property $port direction] \
      [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
  }
  set table [open $file_name w]
  puts $table [format "%-20s %-9s %12s %12s" port direction setup_ps hold_ps]
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [format "%-20s %-9s %12s %12s" {*}$row]
  }
  close $table
}
