# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its drive strength. Both have only QN with the same
# polarity, so the functional connections carry over pin for pin. SI stays open until
# the chains are stitched after the first placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    lappend flops [list $inst [$db findMaster SDFH${size}_$flavour]]
  }
}
foreach flop $flops {
  lassign $flop inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "SCAN [llength $flops] flops swapped to SDFH"
