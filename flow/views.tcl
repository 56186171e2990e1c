source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
file mkdir $views_dir
read_physical

# layout views in a session of their own, timing views one corner a session
if {![info exists ::env(CORNER)]} {
  read_timing_libraries
  read_db $database
  write_abstract_lef $views_dir/$design.lef
  write_verilog -remove_cells [concat $fill_cells $antenna_diode] $views_dir/$design.v
  file copy -force [file rootname $database].gds $views_dir/$design.gds
  foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $views_dir
  }
  exit
}

# The sign-off extraction takes the kit's rules and moves resistance and capacitance about
# 11% from nominal at the slow and fast corners, and these views do the same.
lappend corners typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $database
setup_layers_and_rc
set ::clock_tree_built 1

# The board run that reads a view adds its own drivers, so the driving cell of the
# constraints is skipped here. Kept, it added up to 0.36 ns to the clock-tree arcs of the slow view.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_mode_constraints func

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
scale_extraction $corner
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# write_timing_model cannot carry a generated clock. With dac_clk defined on its own port,
# the model times that port from itself, an arc that a reader disables as a loop. The
# definition is removed first, so the port gets arcs from both adc_clk edges like the data,
# and a board run defines dac_clk again on the chip's pin.
delete_generated_clock [get_clocks dac_clk]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
