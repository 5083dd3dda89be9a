read_db $::env(GATE_ODB)
if {[info exists ::env(GATE_CASE)]} {
  set block [ord::get_db_block]
  source $::env(GATE_CASE)
}
write_verilog $::env(GATE_NETLIST)
