# Netlist of a layout, or of synthesis, for the equivalence check, without the
# scan outputs that the RTL ties low

if {[info exists ::env(NETLIST_ODB)]} {
  read_db $::env(NETLIST_ODB)
} else {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST_VERILOG)
  link_design $::env(NETLIST_TOP)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
