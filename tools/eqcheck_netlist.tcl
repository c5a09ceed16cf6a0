# Netlist of the placed partition for eqcheck, without the scan outputs,
# which the reference ties low

read_db $::env(RESULTS_DIR)/7_place.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(RESULTS_DIR)/equivalence/net/net.v
