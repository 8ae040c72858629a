# Netlist of a layout database, for the netlist checks before the final netlist exists

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
