source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/pads.tcl

set stage $::env(STAGE)
set corner slow
set reset_budget [expr {[info exists ::env(RESET_BUDGET)] ? $::env(RESET_BUDGET) : 8.333}]

read_physical
read_corner_libraries $corner
read_db $build_dir/$stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $platform_dir/setRC.tcl

# The flow's own view of the test pins, with their false paths taken off, so that scan_en
# and test_mode carry arrivals through their trees.
set ::env(TEST_PINS_FREE) 1
set ::clock_tree_built [expr {$stage ni {global_place stitch place}}]
read_sdc $::env(SDC_FUNC)
sta::unset_path_exceptions -from [get_ports {test_mode scan_en}]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# latest rise and fall arrivals at a pin, in ns
proc arrivals {pin} {
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set sta_pin [sta::find_pin $name]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    puts "FAIL fanout_trees: pin $name not found"
    exit 1
  }
  return [list [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_max_fall]]
}

# sinks of a net through its buffers, each as {iterm depth}
proc tree_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks [list $iterm $depth]
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
  if {[string match */u_*_reset/* [$inst getName]] && ![is_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots $iterm
      }
    }
  }
}
foreach port {scan_en test_mode} {
  lappend roots [[pad_of_port $port] findITerm p2c]
}

puts [format "%-36s %6s %6s %10s" net sinks depth "insertion"]
set failures 0
set datapath_found 0
foreach driver $roots {
  set net [$driver getNet]
  set sinks [tree_sinks $net 0]
  if {[llength $sinks] <= 8} {
    continue
  }
  lassign [arrivals $driver] driver_rise driver_fall
  set depth 0
  set insertion 0.0
  foreach sink $sinks {
    lassign $sink iterm sink_depth
    set depth [expr {max($depth, $sink_depth)}]
    lassign [arrivals $iterm] rise fall
    foreach arrival [list [expr {$rise - $driver_rise}] [expr {$fall - $driver_fall}]] {
      set insertion [expr {max($insertion, $arrival)}]
    }
  }
  set line [format "%-36s %6d %6d %10.3f" [$net getName] [llength $sinks] $depth $insertion]

  # The datapath reset is released in one core_clk cycle after its synchronizer, so its
  # tree must reach every register within that period.
  if {[$net getName] eq "u_core/datapath_rst_n"} {
    set datapath_found 1
    if {$insertion > $reset_budget} {
      append line [format "  over the budget of %.3f ns" $reset_budget]
      incr failures
    } else {
      append line [format "  within the budget of %.3f ns" $reset_budget]
    }
  }
  puts $line
}

if {!$datapath_found} {
  puts "FAIL fanout_trees: u_core/datapath_rst_n not found in $stage"
  exit 1
}
if {$failures > 0} {
  puts "FAIL fanout_trees: datapath reset insertion over its budget at $stage ($corner)"
  exit 1
}
puts "PASS fanout_trees: $stage ($corner)"
