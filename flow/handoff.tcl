set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner per session, so that the timing view of each corner sees only its own libraries.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN_NAME).$corner.spef
read_spef $out/$::env(DESIGN_NAME).$corner.spef

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME).$corner.lib
report_worst_slack -max
report_worst_slack -min

# The abstract and the pin order follow the layout alone, so one session writes them.
if {$corner eq "slow"} {
  source flow/abstract.tcl
}
