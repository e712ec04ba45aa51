# netlist for the equivalence job: the placed design less its scan outputs,
# which the reference drives as constants
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(EQ_NETLIST)
