yosys -import
source flow/setup.tcl

foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -top $design
flatten -separator /
write_json $::env(JSON)
