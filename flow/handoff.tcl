set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)

# One corner per session, so that the timing view of each corner sees only its own libraries.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.$corner.spef
read_spef $out/$design.$corner.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$corner $out/$design.$corner.lib
report_worst_slack -max
report_worst_slack -min

# The abstract, pin order, scan chains and bumps follow the layout alone, so one session writes them.
if {$corner eq "slow"} {
  source flow/abstract.tcl
  source flow/scan_order.tcl
  source flow/handoff_bumps.tcl
}
