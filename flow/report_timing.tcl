source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

set stage $::env(STAGE)
read_physical
load_design $build_dir/$stage.odb
set ::clock_tree_built [expr {$stage ni {global_place stitch place}}]
read_mode_constraints $::env(MODE)
setup_layers_and_rc
switch $stage {
  grt {
    estimate_parasitics -global_routing
  }
  route - eco_1 - eco_2 - final {
    read_extracted_parasitics $build_dir/reports/${stage}_$::env(MODE)
  }
  default {
    estimate_parasitics -placement
  }
}

report_clock_slack $::env(MODE) $::env(REPORT)

# worst hold slack of each clock at each corner
set report [open $::env(REPORT) a]
foreach clock [all_clocks] {
  foreach {corner cells pads srams} $corners {
    set paths [find_timing_paths -path_group [list [get_name $clock]] -path_delay min -scenes $corner]
    set slack none
    if {[llength $paths] > 0} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    set line [format "%-6s %-5s %-13s %s" $::env(MODE) $corner "[get_name $clock]_hold" $slack]
    puts $report $line
    puts "hold $line"
  }
}
close $report
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew}
