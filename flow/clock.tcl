source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

# Clones of one gate that stay late by less than the threshold keep their lateness against
# those that move. At 0.25 ns two clones of lane 1's gate ended 0.43 ns apart, launch late
# and capture early, on its multiply (first build on c5f6981).
set advance_threshold 0.1
set core_clk_spread 0.45

# Setup reads about 0.6 ns worse on the global routes than here, and repair there is slow,
# so the repair after the tree keeps most of that margin.
set tree_setup_margin 0.5

read_physical
load_design $build_dir/place.odb
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

# falling-edge registers
split_clock_inverters

# sram clock pins wait for the register tree
set macro_clocks [detach_macro_clocks]

# clock gates, one for each compact group of registers
# A group that wrapped round lane 1's delay line SRAM left its gate driving 0.19 pF, and
# its registers set the core_clk skew at 0.626 ns (route-16), so groups keep to one side
# of every SRAM and within a span.
set gate_cluster_span 400.0
clone_clock_gates $gate_cluster_size [ord::microns_to_dbu $gate_cluster_span]

# core_clk trunk, southwest pad to core centre or to each region's sink centre
set trunk_branches {}
if {$trunk_regions eq "lanes"} {
  set trunk_branches [insert_branched_trunk core_clk [lane_regions $trunk_lane_reach] $trunk_spacing $trunk_buffer]
  set trunk_nets [concat {*}[lmap branch $trunk_branches {lindex $branch 2}]]
} else {
  set core [$block getCoreArea]
  set centre_x [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
  set trunk_nets [insert_trunk core_clk $centre_x $centre_y $trunk_spacing $trunk_buffer]
}
trunk_rule trunk_rule $trunk_layers
foreach net $trunk_nets {
  assign_ndr -ndr trunk_rule -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

# trees from the trunk end, the adc_clk pad and the spi_sck pad
# The kit's Liberty limits fanout to 8, on clock nets too, so leaves are clustered by 8.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -repair_clock_nets -balance_levels
if {[llength $trunk_branches] > 1} {
  remove_root_buffers core_clk $trunk_branches
}
attach_macro_clocks $macro_clocks $macro_clock_buffer

# dummy loads as inverters of the same input capacitance, not buffers
lighten_dummy_loads $dummy_load_inverters slow

# smaller leaves, and smaller buffers below the clock gates
resize_clock_buffers $clock_leaf_buffer $clock_gated_buffer
global_connect
detailed_placement

# the SDC again, with propagated clocks
set ::clock_tree_built 1
read_mode_constraints func
hold_dac_port
estimate_parasitics -placement

# branches to one mean arrival
if {[llength $trunk_branches] > 1} {
  balance_trunk_branches $trunk_branches $trunk_branch_step $trunk_buffer
}

# late gates and inverters taken from higher up their trees
foreach pass {1 2} {
  foreach clock $advance_clocks {
    advance_late_sinks $clock $advance_threshold
  }
  estimate_parasitics -placement
}
# adc capture and DAC launch registers to one arrival, then the earliest core_clk registers
pad_early_registers [port_registers adc_d*] 0.08 sg13g2_buf_1
pad_early_registers [port_registers dac_*] 0.08 sg13g2_buf_1
pad_early_registers [clock_registers core_clk] $core_clk_spread sg13g2_buf_1 1
if {$adc_lane_delay_cell ne ""} {
  delay_register_inputs [port_registers adc_d*] $adc_lane_delay_cell
}

detailed_placement
estimate_parasitics -placement
write_db $build_dir/clock_tree.odb
report_clock_skew -setup
file delete -force $build_dir/reports/clock_tree_slack.rpt
report_clock_slack func $build_dir/reports/clock_tree_slack.rpt

# the enables of the cloned gates first, each now with dozens of gate pins
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_buffering
repair_hold_both_modes $hold_margin
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_skew -setup
file delete -force $build_dir/reports/cts_slack.rpt
report_clock_slack func $build_dir/reports/cts_slack.rpt
write_db $build_dir/cts.odb
