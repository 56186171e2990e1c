source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/routing.tcl

# A net that an eco round makes before its incremental global route starts, and that no
# later step changes, gets no guide, and the detailed router leaves it without a wire. The
# clock-pin buffer of lane 1's u_coef_re/product[11] was such a net in route-4, and
# sign-off found it open. Every signal net without a wire is routed here.
read_physical
load_design $build_dir/eco_2.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets $net
  }
}
puts "[llength $open_nets] signal nets without a wire"

if {[llength $open_nets] > 0} {
  remove_fillers

  # The incremental route gave such a net no guide even after a pin was taken off and put
  # back, so the whole chip is routed globally again. Nets that have wires keep them.
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $build_dir/reports/congestion_open_nets.rpt
  foreach net $open_nets {
    puts "routing [$net getName], [llength [$net getGuides]] guides"
    if {[llength [$net getGuides]] == 0} {
      error "[$net getName] still has no guide"
    }
  }

  filler_placement $fill_cells
  global_connect
  detailed_route_with_antennas $build_dir/reports/open_nets_drc.rpt
  check_antennas -report_file $build_dir/reports/open_nets_antennas.rpt
  global_connect
}

foreach net $open_nets {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is still without a wire"
  }
}
write_db $build_dir/open_nets.odb
