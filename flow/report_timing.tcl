source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl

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
  route - final {
    # Extraction alone annotates nothing, so each corner's SPEF is written and read back.
    # Resistance and capacitance move 11% from nominal at the slow and fast corners, as in
    # the sign-off extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set factor 1.0
    foreach {corner scale} {slow 1.11 fast 0.89} {
      set step [expr {$scale / $factor}]
      adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
      set factor $scale
      set spef $build_dir/reports/${stage}_$::env(MODE)_$corner.spef
      write_spef $spef
      read_spef -corner $corner $spef
      file delete $spef
    }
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
