# Placed netlist for the equivalence check

read_db $::env(EQUIV_ODB)
set physical_only {TAPCELL_ASAP7_75t_L}
write_verilog -remove_cells $physical_only $::env(EQUIV_NETLIST)

# The RTL ties scan_out to 0, so the chain ends are compared in neither design. The ports are taken off
# a second copy only, and the database itself is never saved.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells $physical_only $::env(EQUIV_COMPARED)
