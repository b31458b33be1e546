source flow/libraries.tcl
if {[file extension $::env(CHECK_LAYOUT)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_LAYOUT)
} else {
  read_db $::env(CHECK_LAYOUT)
}
read_sdc $::env(CHECK_SDC)
source flow/parasitics.tcl

source flow/legality.tcl
