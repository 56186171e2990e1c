source flow/setup.tcl
source flow/lib/load.tcl

read_physical
read_db $build_dir/open_nets.odb
set block [ord::get_db_block]

write_db $build_dir/final.odb
write_def $build_dir/final.def

# die side and SRAM masters for streaming
set die [$block getDieArea]
set file [open $build_dir/final.die w]
puts $file [ord::dbu_to_microns [$die dx]]
close $file
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set file [open $build_dir/final.macros w]
puts $file [lsort -unique $masters]
close $file
