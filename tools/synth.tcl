lassign $argv out sdc
set sources [lrange $argv 2 end]
set top jeannette_bin
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# The first library sets the units, and the SRAM's typical-only view comes last.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# CELLS
# DFFHQx4 has no scan twin, so registers take DFFHQN, which the layout swaps for SDFH.
set_dont_use {DFFHQx4_* DFFL* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *xp33_*}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and polarity, so that the equivalence and RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# A level may set the bank widths that share one gate. Unset, the gate's drive decides them.
set gating [list -cells ICGx1_ASAP7_75t_R]
foreach {variable option} {CLOCK_GATE_MIN_BITS -min_bits CLOCK_GATE_MAX_BITS -max_bits} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend gating $option $::env($variable)
  }
}
set_clock_gating {*}$gating

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# The hints name the inferred clock gates as enables, and hold the stages that guide eqcheck.
synthesize -stages $out/hints
write_netlist $out/$top.mapped.v
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
