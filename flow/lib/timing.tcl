# an SDC that names an object which does not exist is an error, not a warning
proc read_mode_constraints {mode} {
  set sdc $::env(SDC_[string toupper $mode])
  set ::clock_tree_built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $messages]
  if {[llength $missing] > 0} {
    error "$sdc names [llength $missing] objects that do not exist"
  }

  # 5% on-chip variation, whatever the SDC sets
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc setup_layers_and_rc {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  source $::platform_dir/setRC.tcl
  set dont_use {}
  foreach pattern $::dont_use_cells {
    lappend dont_use {*}[get_lib_cells */$pattern]
  }
  set_dont_use $dont_use
}

# Hold repair runs on the functional constraints, with the inputs whose shift-mode hold is
# the tighter one given the shift mode's minimum arrival. In scan shift the tester holds
# every input for 5% of the 40 ns period (constraints/ramie_shift.sdc, after the
# specification's limits for shift-mode ports), which is 2.0 ns against the ADC data's
# 2.5 ns and the SPI pins' 5.0 ns in operation. Repaired on the functional figures alone,
# five ADC capture registers missed shift-mode hold by 0.050 ns at the slow corner in the
# first build of release 1.3. The functional constraints are read again after the repair.
proc repair_hold_both_modes {margin} {
  set sdc [open $::env(SDC_SHIFT)]
  set text [read $sdc]
  close $sdc
  foreach {clock ports edges} {
    adc_clk {adc_d[*]} {rise fall}
    spi_sck {spi_mosi spi_cs_n scan_in[4]} {rise}
  } {
    if {![regexp -line "^set ${clock}_period (\\S+)\$" $text -> period]} {
      error "$::env(SDC_SHIFT) sets no ${clock}_period"
    }
    set shift_min [expr {0.05 * $period}]
    foreach edge $edges {
      set edge_flag [expr {$edge eq "fall" ? "-clock_fall" : ""}]
      set_input_delay -clock $clock {*}$edge_flag -min $shift_min -add_delay [get_ports $ports]
    }
    puts [format "hold repair: %s against %s at the shift mode's minimum of %.3f ns" $ports $clock $shift_min]
  }
  repair_timing -hold -hold_margin $margin -max_utilization $::max_utilization
  read_mode_constraints func
}

# worst setup slack of each clock at each corner, then of the recovery and max delay groups
proc report_clock_slack {mode file} {
  set report [open $file a]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups asynchronous {path delay}
  foreach group $groups {
    foreach {corner cells pads srams} $::corners {
      set paths [find_timing_paths -path_group [list $group] -path_delay max -scenes $corner]
      if {[llength $paths] == 0} {
        set slack none
      } else {
        set slack [format %.3f [get_property [lindex $paths 0] slack]]
      }
      set line [format "%-6s %-5s %-13s %s" $mode $corner [string map {" " _} $group] $slack]
      puts $report $line
      puts "wns $line"
    }
  }
  close $report
}

# repair_timing can string dozens of rebuffer cells along a side path and then fail on that
# path, so chained rebuffers are taken out before the next round of repair
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "[llength $chained] chained rebuffers removed"

  # remove_buffers with no names strips every buffer, the clock tree's too. It reads its
  # arguments as one list of patterns, which escapes the brackets of hierarchical names
  # again, so the instances are found one by one and handed to its command.
  set instances {}
  foreach name $chained {
    lappend instances {*}[get_cells $name]
  }
  if {[llength $instances] > 0} {
    rsz::remove_buffers_cmd $instances
  }
}
