# Netlist of a layout stage for the equivalence check, scan outputs removed
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(EQ_DATABASE)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQ_NETLIST)
