source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl

read_physical
load_design $build_dir/cts.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
file delete -force $build_dir/reports/grt_slack.rpt
report_clock_slack grt_initial $build_dir/reports/grt_slack.rpt
report_tns -digits 3
report_worst_slack -min -digits 3

# DAC port as built
hold_dac_port

# slew, capacitance, setup and hold on the routed lengths
# The placement estimate takes a straight line through the SRAMs, which block Metal1 to
# Metal4, so a net between a read channel and the band beyond its SRAM is seen only here.
# Each move reroutes its nets, so repair is bounded and the rest is left to the ECO.
# Setup repair only sizes and swaps here. With buffering it strung rebuffers in chains of
# up to 30 buf_1 along a path (4 ns on a lane's accumulator in the first build on c5f6981),
# and removing them crashed the global router, with the routes open or closed.
set route_setup_margin 0.1
global_route -start_incremental
repair_design -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_buffering -max_iterations 1000
repair_hold_both_modes $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_clock_slack func $build_dir/reports/grt_slack.rpt
report_tns -digits 3
report_worst_slack -min -digits 3

# antennas
repair_antennas $antenna_diode -iterations 5 -ratio_margin 10
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

# fill cells, placed before detailed routing
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_design_area
write_db $build_dir/grt.odb
