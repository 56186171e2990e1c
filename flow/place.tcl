source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl

read_physical
load_design $build_dir/stitch.odb
read_mode_constraints func
setup_layers_and_rc
estimate_parasitics -placement

# DAC port as built
hold_dac_port

# electrical repair, then setup at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100

# the second round can string rebuffers again, so the last one only sizes and swaps
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_buffering

global_connect
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
file delete -force $build_dir/reports/place_slack.rpt
report_clock_slack func $build_dir/reports/place_slack.rpt
write_db $build_dir/place.odb
