source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/routing.tcl

read_physical
load_design $build_dir/grt.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc

detailed_route_with_antennas $build_dir/reports/route_drc.rpt
check_antennas -report_file $build_dir/reports/route_antennas.rpt
global_connect

write_db $build_dir/route.odb
