source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

set eco $::env(ECO)
read_physical
load_design $::env(CHECK_DB)
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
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

# views for streaming, before the extraction rewrites the wires
if {[info exists ::env(FINAL_DEF)]} {
  write_def $::env(FINAL_DEF)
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

# timing and electrical on the extracted database
set slack_report $build_dir/reports/${eco}_slack.rpt
file delete -force $slack_report
read_extracted_parasitics $build_dir/reports/${eco}_check
report_clock_slack func $slack_report
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# output pins of the change: the new cells by name, or the drivers of the changed nets
set new_cells {}
if {[info exists ::env(NEW_CELLS)]} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(NEW_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        lappend new_cells $inst
        break
      }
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
} else {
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
}
# a metal-only ECO has no cells to resize
if {![info exists ::env(RESIZES_NEXT)]} {
  exit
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
set file [open $::env(RESIZES_NEXT) w]
puts $file [join $sizes \n]
close $file
puts "repair resized $resized new cells"
if {$resized == 0} {
  file copy -force $::env(CHECK_DB) $build_dir/final.odb
} else {
  file delete -force $build_dir/final.odb
}
