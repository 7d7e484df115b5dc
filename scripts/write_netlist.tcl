# Netlist of a layout for the equivalence check, without the scan outputs
# that the RTL ties low

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
