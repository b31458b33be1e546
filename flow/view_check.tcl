set side $::env(VIEW_CHECK_SIDE)
set work $::env(VIEW_CHECK_WORK)
set design $::env(DESIGN_NAME)
source flow/port_slack_table.tcl

# PORT BUDGETS AS PLAIN DELAYS
# Both sides take the constraints of the timing view with every delay counted from the clk
# edge at the port, which is where the view's arcs start.
set channel [open $::env(VIEW_CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $text "" text

if {$side eq "block"} {
  foreach lib $::env(VIEW_CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_LAYOUT)/final.odb
  set ::clock_tree_built 1
  read_spef $::env(VIEW_CHECK_SPEF)
  set constraints $work/view_check.block.sdc
  set channel [open $constraints w]
  puts $channel $text
  close $channel
  read_sdc $constraints
  read_spef $::env(VIEW_CHECK_SPEF)

  # WRAPPER
  # The view side instantiates the timing view under a top with the block's own ports.
  set widths {}
  set directions {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set name [get_name $port]
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $port direction]
    dict set widths $name [expr {max($bit, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
  }
  set channel [open $work/view_check_top.v w]
  puts $channel "module ${design}_view ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set msb [dict get $widths $name]
    puts $channel "  $direction [expr {$msb ? "\[$msb:0\] " : ""}]$name;"
  }
  set connections [lmap name [dict keys $directions] { string cat ".$name" "($name)" }]
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
} else {
  read_liberty $::env(VIEW_CHECK_VIEW)
  read_verilog $work/view_check_top.v
  link_design ${design}_view

  # The view's arcs count from clk, so the SRAM derates have no cells to name here. The divided
  # clock exists only inside the block: the forwarded clock is made from clk with its waveform
  # and reaches the port through the view's clk to s_axi_aclk arc.
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      continue
    }
    if {[regexp {^\s*create_generated_clock\s.*-name\s+(\w+)} $line -> clock]} {
      if {$clock eq "s_axi_aclk"} {
        lappend lines "create_generated_clock -name s_axi_aclk -source \[get_ports clk\] -edges {1 2 5} \[get_ports s_axi_aclk\]"
      }
      continue
    }
    lappend lines $line
  }

  # The view relates the register interface's arcs to clk, while its registers inside run on
  # the divided clock, so these paths get two clk periods as they have in the block.
  set register_pins [get_pins u_block/s_axi_* -filter "name != s_axi_aclk"]
  lappend lines "set_multicycle_path -setup 2 -end -from \[get_clocks s_axi_aclk\] -through \[get_pins {[lmap pin $register_pins {get_full_name $pin}]}\]"
  lappend lines "set_multicycle_path -hold 1 -end -from \[get_clocks s_axi_aclk\] -through \[get_pins {[lmap pin $register_pins {get_full_name $pin}]}\]"
  lappend lines "set_multicycle_path -setup 2 -start -through \[get_pins {[lmap pin $register_pins {get_full_name $pin}]}\] -to \[get_clocks s_axi_aclk\]"
  lappend lines "set_multicycle_path -hold 1 -start -through \[get_pins {[lmap pin $register_pins {get_full_name $pin}]}\] -to \[get_clocks s_axi_aclk\]"
  set constraints $work/view_check.view.sdc
  set channel [open $constraints w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $constraints
}

write_port_slack $work/view_check_${side}_$::env(VIEW_CHECK_CORNER).txt
report_worst_slack -max
report_worst_slack -min
