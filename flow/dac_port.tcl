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

proc net_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}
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
  lappend touched [$pad_net getName] [$gate_net getName]
}

# launch and clock registers
# Both registers of every pin sit beside its gate, placed alike, so that each Q drives an
# equally short wire. Their other loads (the feedback XOR, the scan link) move behind a
# buffer of their own, which leaves every Q with the same two pins.
set row_step [ord::microns_to_dbu $row_height]
set moved {}
set rising {}
set falling {}
foreach port $ports {
  set pad [pad_of_port $port]
  set driver [[net_driver [[$pad findITerm c2p] getNet]] getInst]
  set gate [[net_driver [[$driver findITerm A] getNet]] getInst]
  lassign [$driver getLocation] driver_x driver_y
  $gate setDoNotTouch 0
  $gate setLocation [expr {$driver_x - [[$gate getMaster] getWidth] - $driver_gap}] $driver_y
  $gate setPlacementStatus PLACED
  dict set moved [$gate getName] 1
  lappend touched {*}[net_names $gate]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register [[net_driver [$iterm getNet]] getInst]
    set clock_net [[$register findITerm CLK] getNet]
    set clock_driver [[net_driver $clock_net] getInst]
    if {[string match sg13g2_inv_* [[$clock_driver getMaster] getName]]} {
      lappend falling [list $port $register]
      set row [expr {$driver_y - $row_step}]
    } else {
      lappend rising [list $port $register]
      set row [expr {$driver_y + $row_step}]
    }
    $register setDoNotTouch 0
    $register setLocation [expr {$driver_x - [[$register getMaster] getWidth] - $driver_gap}] $row
    $register setPlacementStatus PLACED
    dict set moved [$register getName] 1

    set q_net [$iterm getNet]
    set q_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] [$register getName]_q]
    set side_net [odb::dbNet_create $block [$register getName]_q_side]
    foreach load [$q_net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $gate} {
        $load disconnect
        $load connect $side_net
      }
    }
    [$q_buffer findITerm A] connect $q_net
    [$q_buffer findITerm X] connect $side_net
    $q_buffer setLocation [expr {$driver_x - [[$register getMaster] getWidth] - [[$q_buffer getMaster] getWidth] - 2 * $driver_gap}] $row
    $q_buffer setPlacementStatus PLACED
    lappend touched {*}[net_names $register] [$side_net getName]
  }
}

# clock of the port registers
# The 32 registers share a buffer of their own and one leaf cell for each edge and half of the
# pad column, so that the common point of every data and dac_clk path is that buffer. The
# falling-edge registers take an inverter leaf in place of their own inverters, and every
# dac_clk edge and the data that it carries come through alike cells. The buffer hangs on the
# tree leaf that clocked the dac_clk rising register, which keeps the port registers near
# their former arrival.
set net [[[lindex [lsearch -index 0 -inline $rising dac_clk] 1] findITerm CLK] getNet]
while {![string match clknet_* [$net getName]]} {
  set net [[[[net_driver $net] getInst] findITerm A] getNet]
}
set tree_leaf $net
puts "port registers hang on [$tree_leaf getName]"

# The adc_clk pad falls about 0.65 ns slower than it rises, and the tree stage hung the
# falling-edge registers' inverters on an earlier tree net to make up for it. Their leaves
# keep that net through a root buffer of their own, since on the rising root they arrived
# 0.95 ns after the mean of all adc_clk registers, against the port skew limit of 0.75 ns.
# Each dac_clk edge still shares its root with the data that it carries.
set net [[[lindex [lsearch -index 0 -inline $falling dac_clk] 1] findITerm CLK] getNet]
while {![string match clknet_* [$net getName]]} {
  set net [[[[net_driver $net] getInst] findITerm A] getNet]
}
set fall_tree_net $net
puts "falling-edge port registers hang on [$fall_tree_net getName]"

lassign [[[pad_of_port dac_clk] findITerm c2p] getAvgXY] found clock_x clock_y
set column_x [expr {[$core xMax] - [ord::microns_to_dbu 60.0]}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] dac_port_clock]
set root_net [odb::dbNet_create $block dac_port_clock_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $tree_leaf
[$root findITerm X] connect $root_net
$root setLocation $column_x $clock_y
$root setPlacementStatus PLACED
lappend touched [$tree_leaf getName] [$root_net getName]

set fall_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] dac_port_clock_fall]
set fall_root_net [odb::dbNet_create $block dac_port_clock_fall_net]
$fall_root_net setSigType CLOCK
[$fall_root findITerm A] connect $fall_tree_net
[$fall_root findITerm X] connect $fall_root_net
$fall_root setLocation $column_x $clock_y
$fall_root setPlacementStatus PLACED
lappend touched [$fall_tree_net getName] [$fall_root_net getName]
set edge_roots [dict create rise $root_net fall $fall_root_net]

set leaf_masters {rise sg13g2_buf_8 fall sg13g2_inv_8}
set old_clock_nets {}
foreach half {lower upper} {
  foreach edge {rise fall} {
    set members {}
    set sum 0
    foreach entry [expr {$edge eq "rise" ? $rising : $falling}] {
      lassign $entry port register
      lassign [[[pad_of_port $port] findITerm c2p] getAvgXY] found x y
      if {($half eq "lower") == ($y <= $clock_y)} {
        lappend members $register
        incr sum $y
      }
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $leaf_masters $edge]] dac_port_clock_${half}_$edge]
    set leaf_net [odb::dbNet_create $block dac_port_clock_${half}_${edge}_net]
    $leaf_net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $edge_roots $edge]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $leaf_net
      }
    }
    $leaf setLocation $column_x [expr {$sum / [llength $members]}]
    $leaf setPlacementStatus PLACED
    foreach register $members {
      set clock_pin [$register findITerm CLK]
      lappend old_clock_nets [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    lappend touched [$leaf_net getName]
    puts "[$leaf getName] clocks [llength $members] registers"
  }
}

# the registers' own clock buffers and inverters, now without a load
set queue $old_clock_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {[llength [clock_pin_loads $net]] > 0 || $driver eq ""} {
    lappend touched [$net getName]
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  puts "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend queue [$input getName]
}

# forwarded clock edges
# Each dac_clk edge gets a delay of its own between the XNOR and the register that makes
# it, the rising edge from clock_fall and the falling edge from clock_rise. Both delays move
# the edges to the middle of the window at slow and fast, and the falling edge carries more
# to take up the pads' rise-fall difference.
set edge_delays {
  rise {sg13g2_buf_1 sg13g2_buf_1}
  fall {sg13g2_buf_1 sg13g2_dlygate4sd2_1}
}
set clock_pad_driver [[net_driver [[[pad_of_port dac_clk] findITerm c2p] getNet]] getInst]
set clock_gate [[net_driver [[$clock_pad_driver findITerm A] getNet]] getInst]
lassign [$clock_gate getLocation] gate_x gate_y
foreach {edge list} [list rise $falling fall $rising] {
  set register [lindex [lsearch -index 0 -inline $list dac_clk] 1]
  set q_net [[$register findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[$iterm getInst] eq $clock_gate} {
      set gate_pin $iterm
    }
  }
  $gate_pin disconnect
  set previous $q_net
  set index 0
  foreach master [dict get $edge_delays $edge] {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] dac_clk_${edge}_delay_$index]
    set output [odb::dbNet_create $block dac_clk_${edge}_delay_${index}_net]
    [$cell findITerm A] connect $previous
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $cell setLocation $gate_x $gate_y
    $cell setPlacementStatus PLACED
    lappend touched [$previous getName] [$output getName]
    set previous $output
    incr index
  }
  $gate_pin connect $previous
  lappend touched [$previous getName]
}

# scan inputs of the port registers
# The port registers now take their clock from a later branch than the west adc_clk group
# whose last register feeds the scan chain into them, and the link missed hold by 7 ps at
# fast. Each scan input gets a delay cell beside its register.
foreach entry [concat $rising $falling] {
  set register [lindex $entry 1]
  set scan_pin [$register findITerm SCD]
  set scan_net [$scan_pin getNet]
  set hold_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] [$register getName]_scan_hold]
  set hold_net [odb::dbNet_create $block [$register getName]_scan_hold_net]
  $scan_pin disconnect
  [$hold_cell findITerm A] connect $scan_net
  [$hold_cell findITerm X] connect $hold_net
  $scan_pin connect $hold_net
  lassign [$register getLocation] x y
  $hold_cell setLocation $x $y
  $hold_cell setPlacementStatus PLACED
  lappend touched [$scan_net getName] [$hold_net getName]
}

# only new and moved cells are legalized
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && ![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
        lappend touched [$net getName]
        break
      }
      set last $point
    }
  }
}
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$destroyed nets to route again"

# the rebuilt port stays as it is through the eco rounds
hold_dac_port
foreach name [dict keys $moved] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match dac_clk_*_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
filler_placement $fill_cells
global_connect
detailed_route_with_antennas $build_dir/reports/${target}_drc.rpt
check_antennas -report_file $build_dir/reports/${target}_antennas.rpt
global_connect

write_db $build_dir/$target.odb
