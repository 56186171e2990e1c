source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl
source flow/lib/pads.tcl

read_physical
load_design $build_dir/route.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

# extracted parasitics of the routed database
read_extracted_parasitics $build_dir/reports/eco
file delete -force $build_dir/reports/eco_slack.rpt
report_clock_slack routed $build_dir/reports/eco_slack.rpt
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells and connections before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# DAC port as built
hold_dac_port

# chains of rebuffers that the repair at global route strung along side paths, up to 30
# in a row, are taken out first; their nets are rerouted with the rest
remove_buffer_chains

# repair on the extracted parasitics, then on the changed nets' estimates
set eco_setup_margin 0.05
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# the changed nets lose their wires and are routed again
# The detailed router cannot read back its own wires at the SRAM pins, which reach the
# pins off the track grid (DRT-1010, non-orthogonal wire), so every net of an SRAM pin is
# routed again too.
proc touches_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]
      && ![touches_macro $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "$changed nets changed by the repair or on SRAM pins"
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

filler_placement $fill_cells
global_connect
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# antennas on the rerouted nets
if {[check_antennas]} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
global_connect

write_db $build_dir/eco.odb
