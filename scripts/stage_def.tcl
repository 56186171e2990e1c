source flow/setup.tcl
source flow/lib/load.tcl

read_physical
read_db $::env(DB)
write_def $::env(DEF)

# write_def sorts components and nets by name, so the database order, which the tools and
# the flow's own loops follow, is written beside it
set file [open $::env(ORDER) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "inst [$inst getName]"
}
foreach net [[ord::get_db_block] getNets] {
  puts $file "net [$net getName]"
}
close $file
