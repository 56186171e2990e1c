source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl
source flow/lib/clock.tcl
source flow/lib/routing.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

read_physical
load_design $build_dir/$source.odb
setup_layers_and_rc
set block [ord::get_db_block]
set core [$block getCoreArea]
file mkdir $build_dir/reports

# the port as built
release_dac_port
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set ports [list dac_clk]
for {set bit 0} {$bit < 14} {incr bit} {
  lappend ports "dac_d\[$bit\]"
}

global_route -start_incremental
set touched {}

# pad drivers
# Every pad gets the same buffer at the same place beside its c2p pin, so that no XOR or
# XNOR drives a 30 mA pad directly. The pad's rising delay follows its input slew, which the
# bare gates left at 0.36 to 0.57 ns.
set pad_driver sg13g2_buf_8
set driver_master [[ord::get_db] findMaster $pad_driver]
set driver_gap [ord::microns_to_dbu 2.0]
foreach port $ports {
  set pad [pad_of_port $port]
  set pad_net [[$pad findITerm c2p] getNet]
  set gate_output [net_driver $pad_net]
  set name [string map {[ _ ] {}} $port]_driver
  set gate_net [odb::dbNet_create $block ${name}_in]
  $gate_output disconnect
  $gate_output connect $gate_net
  set driver [odb::dbInst_create $block $driver_master $name]
  [$driver findITerm A] connect $gate_net
  [$driver findITerm X] connect $pad_net
  lassign [[$pad findITerm c2p] getAvgXY] found x y
  $driver setLocation [expr {[$core xMax] - [$driver_master getWidth] - $driver_gap}] \
    [expr {$y - [$driver_master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  lappend touched $pad_net $gate_net
}

# only new and moved cells are legalized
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
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$target.rpt

# wires of the changed nets
# The detailed router stops with DRT-1010 on a non-orthogonal jog that it reads back, so a
# net with one is routed again too.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        puts "[$net getName] has a non-orthogonal jog at $point"
        lappend touched $net
        break
      }
      set last $point
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$destroyed nets to route again"

hold_dac_port
filler_placement $fill_cells
global_connect
detailed_route_with_antennas $build_dir/reports/${target}_drc.rpt
check_antennas -report_file $build_dir/reports/${target}_antennas.rpt
global_connect

write_db $build_dir/$target.odb
