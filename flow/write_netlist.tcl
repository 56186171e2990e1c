source flow/setup.tcl
source flow/lib/load.tcl

read_physical
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
