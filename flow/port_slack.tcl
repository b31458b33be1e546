foreach lib $::env(PORT_SLACK_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT)/final.odb
set ::clock_tree_built 1
read_spef $::env(PORT_SLACK_SPEF)
read_sdc $::env(PORT_SLACK_SDC)

# Loads that the constraints set after the parasitics count only once these are read again.
read_spef $::env(PORT_SLACK_SPEF)

source flow/port_slack_table.tcl
write_port_slack $::env(PORT_SLACK_FILE)
report_worst_slack -max
report_worst_slack -min
