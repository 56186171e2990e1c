source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

read_physical
load_design $build_dir/clip_route.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

# views for streaming, before the extraction rewrites the wires
write_def $build_dir/final.def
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

# timing and electrical on the extracted database
set slack_report $build_dir/reports/clip_slack.rpt
file delete -force $slack_report
read_extracted_parasitics $build_dir/reports/clip_check
report_clock_slack func $slack_report
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match clip_* [$inst getName]] || [string match *word_clipped* [$inst getName]]
      || [string match *u_output_clipped* [$inst getName]]} {
    lappend new_cells $inst
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts [format "new pin %s slew %.3f ns setup slack %s hold slack %s" [get_full_name $pin] \
        [get_property $pin slew_max] [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# Repair of the new cells alone: a new cell on a path under the setup margin, or driving
# a pin over a slew or capacitance limit, takes the next drive strength. The sizes go back
# to the ECO stage, since a wider cell needs its place and routes again.
set setup_margin 0.05
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set limits_report [utl::teeStringEnd]
set violating_nets {}
foreach line [split $limits_report \n] {
  if {[llength $line] >= 4 && [string match *VIOLATED* $line]} {
    set pins [get_pins -quiet [lindex $line 0]]
    foreach pin $pins {
      lappend violating_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set sizes {}
set resized 0
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  set weak 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup_margin} {
      set weak 1
    }
    if {[get_full_name [get_nets -of_objects $pin]] in $violating_nets} {
      set weak 1
    }
  }
  if {$weak && [regexp {^(.*_)(\d+)$} $master -> family drive]} {
    foreach stronger {2 4 8} {
      if {$stronger > $drive && [[ord::get_db] findMaster $family$stronger] ne "NULL"} {
        puts "[$inst getName] $master takes ${family}$stronger"
        set master $family$stronger
        incr resized
        break
      }
    }
  }
  lappend sizes "eco_resize {[$inst getName]} $master"
}
set file [open $build_dir/resizes_next.tcl w]
puts $file [join $sizes \n]
close $file
puts "repair resized $resized new cells"
if {$resized == 0} {
  file copy -force $build_dir/clip_route.odb $build_dir/final.odb
} else {
  file delete -force $build_dir/final.odb
}
