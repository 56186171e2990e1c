source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

# With both corners in one session the source latency of the generated dac_clk mixes them,
# slow data against a fast strobe, which read -5.421 ns on the DAC pins of route-3 where
# sign-off read -1.232 ns. Each corner is therefore timed in a session of its own, as
# sign-off does.
if {![info exists ::env(CORNER)]} {
  foreach {corner cells pads srams} $corners {
    exec env CORNER=$corner openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr
  }
  exit 0
}

set corner $::env(CORNER)
set corners [lrange $corners [lsearch -exact $corners $corner] [expr {[lsearch -exact $corners $corner] + 3}]]
set stage $::env(STAGE)
read_physical
load_design $build_dir/$stage.odb
set ::clock_tree_built [expr {$stage ni {global_place stitch place}}]
read_mode_constraints $::env(MODE)
setup_layers_and_rc

# extraction scaled as in sign-off
switch $stage {
  grt {
    estimate_parasitics -global_routing
  }
  route - dac_port - eco_1 - eco_2 - open_nets - final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    scale_extraction $corner
    set spef $build_dir/reports/${stage}_$::env(MODE)_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    estimate_parasitics -placement
  }
}

report_clock_slack $::env(MODE) $::env(REPORT)

# worst hold slack of each clock
set report [open $::env(REPORT) a]
foreach clock [all_clocks] {
  set paths [find_timing_paths -path_group [list [get_name $clock]] -path_delay min -scenes $corner]
  set slack none
  if {[llength $paths] > 0} {
    set slack [format %.3f [get_property [lindex $paths 0] slack]]
  }
  set line [format "%-6s %-5s %-13s %s" $::env(MODE) $corner "[get_name $clock]_hold" $slack]
  puts $report $line
  puts "hold $line"
}
close $report
report_tns -max -digits 3
report_tns -min -digits 3
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
}
