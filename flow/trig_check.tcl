source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

read_physical
load_design $build_dir/final.odb
set block [ord::get_db_block]

# every signal net with a driver and a load has wiring
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "nets without wiring: $open_nets"
}
set file [open $build_dir/final.die w]
puts $file [ord::dbu_to_microns [[$block getDieArea] dx]]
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

# timing on the extracted database
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set slack_report $build_dir/reports/trig_slack.rpt
file delete -force $slack_report
read_extracted_parasitics $build_dir/reports/trig_check
report_clock_slack func $slack_report
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set file [open $build_dir/changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      puts [format "changed net %s driver %s slew %.3f ns setup slack %s hold slack %s" $name \
        [get_full_name $pin] [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}
