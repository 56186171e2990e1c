source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl
source flow/lib/clock.tcl

read_physical
load_design $build_dir/scan.odb
read_mode_constraints func
setup_layers_and_rc
hold_dac_port

# one tie cell for each load, shared after placement
foreach {cell port} [concat $tie_high $tie_low] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$cell/$port] 0]
}

# converter port cells in front of their pads
# Each ADC capture register and each DAC output gate is held just inside the core edge,
# facing its pad, while the rest is placed, so that the pad paths of all lanes are short
# and alike. Legalization moves them onto rows afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu $pad_cell_inset]
set pad_cells {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set wanted 0
  foreach pattern $pad_cell_ports {
    if {[string match $pattern $port]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set pad [pad_of_port $port]
  set box [$pad getBBox]
  switch [pad_side $pad] {
    west {set x [expr {[$core xMin] + $inset}]; set y [expr {([$box yMin] + [$box yMax]) / 2}]}
    east {set x [expr {[$core xMax] - $inset}]; set y [expr {([$box yMin] + [$box yMax]) / 2}]}
    south {set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {[$core yMin] + $inset}]}
    north {set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {[$core yMax] - $inset}]}
  }
  set core_pin [$pad findITerm p2c]
  if {$core_pin eq "NULL"} {
    set core_pin [$pad findITerm c2p]
  }
  foreach iterm [[$core_pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pad} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus FIRM
    lappend pad_cells $inst
  }
}
puts "[llength $pad_cells] converter port cells held in front of their pads"

# sram read registers in front of their pins
# Each register that takes an SRAM's read data is held at its pin, and the channel between
# two facing SRAMs is closed to all other logic while it is placed. Otherwise a lane's logic
# spreads into its channel and beyond the delay line, and the nets between the two parts
# run around the SRAM, which the placement estimate takes as a straight wire.
set read_registers {}
set channel_blockages {}
set register_depth [expr {$macro_halo + 2 * $row_height}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_low [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$pins_low ? [$box yMin] - [ord::microns_to_dbu $register_depth]
      : [$box yMax] + [ord::microns_to_dbu $register_depth]}]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus FIRM
      lappend read_registers $inst
    }
  }

  # the channel towards the nearest SRAM that the pins face, over the full width of the
  # pins, less a strip for the registers
  set facing ""
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other eq $macro || ![[$other getMaster] isBlock]
        || [$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_low && [$obox yMax] <= [$box yMin]} {
      set gap [expr {[$box yMin] - [$obox yMax]}]
    } elseif {!$pins_low && [$obox yMin] >= [$box yMax]} {
      set gap [expr {[$obox yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$facing eq "" || $gap < $facing_gap} {
      set facing $other
      set facing_gap $gap
    }
  }
  if {$facing eq ""} {
    continue
  }
  set obox [$facing getBBox]
  if {$pins_low} {
    set y0 [expr {[ord::dbu_to_microns [$obox yMax]] + $register_depth + $row_height}]
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $register_depth - $row_height}]
  } else {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $register_depth + $row_height}]
    set y1 [expr {[ord::dbu_to_microns [$obox yMin]] - $register_depth - $row_height}]
  }
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$y1 > $y0} {
    lappend channel_blockages [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] \
      [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    puts [format "channel closed from %.1f to %.1f um, x %.1f to %.1f" $y0 $y1 $x0 $x1]
  }
}
puts "[llength $read_registers] sram read registers held, [llength $channel_blockages] channels closed"

# sram input drivers in front of their pins
# A register that feeds one SRAM alone is held at its pins like a read register. Any other
# driver gets a buffer for each SRAM in front of that SRAM's pins, so that only a short wire
# reaches the pins and the detour around the SRAM blockage is driven by the buffer's input
# net, which has the standard cells' slew limit instead of the SRAM's. Nets of more than 16
# pins are the test and reset nets, which get their own trees at placement.
set sram_input_buffer sg13g2_buf_2

# A diode in the first row in front of each input pin. The kit's antenna deck credits no
# diffusion that only a higher metal joins to the pin, and one address net of route-8 read
# 210.9 against 200 there while the flow's own antenna check passed it.
proc pin_diodes {net pins y} {
  set master [[ord::get_db] findMaster $::antenna_diode]
  set diodes {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x
    set pin [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    set diode [odb::dbInst_create [ord::get_db_block] $master "[[$iterm getInst] getName]_${pin}_diode"]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus FIRM
    [$diode findITerm A] connect $net
    lappend diodes $diode
  }
  return $diodes
}
set input_registers {}
set input_buffers {}
set input_diodes {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_low [expr {[$macro getOrient] eq "R0"}]
  set y [expr {$pins_low ? [$box yMin] - [ord::microns_to_dbu $register_depth]
    : [$box yMax] + [ord::microns_to_dbu $register_depth]}]
  set diode_depth [ord::microns_to_dbu [expr {$macro_halo + $row_height / 2}]]
  set diode_y [expr {$pins_low ? [$box yMin] - $diode_depth : [$box yMax] + $diode_depth}]
  set pins_of_net [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [string match *_CLK [[$iterm getMTerm] getName]] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict lappend pins_of_net [$net getName] $iterm
  }

  dict for {net_name pins} $pins_of_net {
    set net [$block findNet $net_name]
    set driver ""
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getInst] ne $macro} {
        incr other_loads
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]
        || [llength [$net getITerms]] > 16} {
      continue
    }
    set x 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
    }

    if {$other_loads == 0 && [string match sg13g2_sdf* [[$driver getMaster] getName]]
        && [$driver getPlacementStatus] ne "FIRM"} {
      set master [$driver getMaster]
      $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $driver setPlacementStatus FIRM
      lappend input_registers $driver
      lappend input_diodes {*}[pin_diodes $net $pins $diode_y]
      continue
    }

    set load_pins {}
    foreach iterm $pins {
      lappend load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_input_buffer \
      -load_pins $load_pins -buffer_name sram_input]]
    set master [$buffer getMaster]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus FIRM
    lappend input_buffers $buffer

    lappend input_diodes {*}[pin_diodes [[$buffer findITerm X] getNet] $pins $diode_y]
  }
}
puts "[llength $input_registers] sram input registers held, [llength $input_buffers] sram input buffers held, [llength $input_diodes] pin diodes"

# reset and test nets left unbuffered
# Timing-driven placement keeps the buffers of its trial repairs, which string these nets
# as chains. They are held untouched until the placement step builds each one as a tree.
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match */u_*_reset/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [$iterm getNet]
    }
  }
}
foreach port {scan_en test_mode} {
  lappend tree_nets [[[pad_of_port $port] findITerm p2c] getNet]
}
foreach name [lsort -unique [lmap net $tree_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 9} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# timing-driven placement keeps the buffers of its trial repairs
global_placement -density $place_density -timing_driven -routability_driven
foreach inst [concat $pad_cells $read_registers $input_registers $input_buffers $input_diodes] {
  $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
release_dac_port

# spare modules
# Every input is tied as the module's list gives, up to tie_fanout inputs a tie cell, so
# the design's tie sharing below leaves these ties alone. Gates are dont_touch. The
# register is not,
# since a dont_touch register stops the tree builder: it is a sink of the free-running
# core_clk tree on the scan enable, and scan stitching puts it into a chain.
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set pitch [expr {($core_x1 - $core_x0) / $spare_coarse_grid}]
set spare_points {}
for {set i 0} {$i < $spare_coarse_grid} {incr i} {
  for {set j 0} {$j < $spare_coarse_grid} {incr j} {
    lappend spare_points [list [expr {$core_x0 + ($i + 0.5) * $pitch}] [expr {$core_y0 + ($j + 0.5) * $pitch}]]
  }
}
set fine_pitch [expr {$pitch / $spare_fine_grid}]
lassign $spare_fine_centre fine_x fine_y
set fine_x [expr {$core_x0 + $fine_x}]
set fine_y [expr {$core_y0 + $fine_y}]
set offset [expr {($spare_fine_grid - 1) / 2.0}]
for {set i 0} {$i < $spare_fine_grid} {incr i} {
  for {set j 0} {$j < $spare_fine_grid} {incr j} {
    set x [expr {$fine_x + ($i - $offset) * $fine_pitch}]
    set y [expr {$fine_y + ($j - $offset) * $fine_pitch}]
    set near 0
    foreach point $spare_points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $fine_pitch / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend spare_points [list $x $y]
    }
  }
}

proc off_macros {x y} {
  set clearance [expr {$::macro_halo + 2 * $::row_height}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $clearance}]
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $clearance}]
    set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $clearance}]
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $clearance}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > $::core_x0 && $new_x < $::core_x1 && $new_y > $::core_y0 && $new_y < $::core_y1} {
        return [off_macros $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

set tie_low_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set scan_enable_net [[[pad_of_port scan_en] findITerm p2c] getNet]
set clock_net [[[pad_of_port core_clk] findITerm p2c] getNet]
set spare_area 0.0
set spare_gates {}
set module 0
proc spare_tie {name master port x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block $master $name]
  $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $port] connect $net
  set ::spare_area [expr {$::spare_area + [spare_cell_area $tie]}]
  return $net
}
proc spare_cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach point $spare_points {
  lassign [off_macros {*}$point] x y
  set prefix [format "spare_%02d" $module]
  set count 0
  set column 0
  set ties 0
  array set tie_loads [list high $tie_fanout low $tie_fanout]
  foreach {kind master_name tie} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix $kind $count]]
    incr count
    set cell_x [expr {$x + $column}]
    set cell_y [expr {$y + ($count % 2) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $cell_y]
    $inst setPlacementStatus PLACED
    set column [expr {$column + ($count % 2 ? 0 : [ord::dbu_to_microns [$master getWidth]] + 1.0)}]
    set spare_area [expr {$spare_area + [spare_cell_area $inst]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || $tie eq "none"} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SCE {
          $scan_enable_net setDoNotTouch 0
          $iterm connect $scan_enable_net
          $scan_enable_net setDoNotTouch 1
        }
        SCD {}
        default {
          if {$tie_loads($tie) == $tie_fanout} {
            set tie_master [expr {$tie eq "high" ? $tie_high_master : $tie_low_master}]
            set tie_port [lindex [expr {$tie eq "high" ? $tie_high : $tie_low}] 1]
            set tie_net($tie) [spare_tie ${prefix}_tie_[incr ties] $tie_master $tie_port $cell_x $cell_y]
            set tie_loads($tie) 0
          }
          $iterm connect $tie_net($tie)
          incr tie_loads($tie)
        }
      }
    }
    if {$kind ne "flop"} {
      lappend spare_gates $inst
    }
  }
  puts [format "spare module %s at (%.1f, %.1f)" $prefix $x $y]
  incr module
}
# tie cells shared within the fanout limit
# repair_tie_fanout gives every load a tie cell of its own (its -max_fanout is read and
# ignored). Once placed, the loads of each kind of tie are grouped by position, at most
# tie_fanout loads within tie_span um, and each group keeps one tie cell at its centre.
# Ties in front of a pad stay alone, since scan stitching removes them.
set span [ord::microns_to_dbu $tie_span]
foreach {cell port} [concat $tie_high $tie_low] {
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    set loads {}
    set pad_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad_load 1
      }
    }
    if {$pad_load || [llength $loads] != 1} {
      continue
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    lappend items [list $x $y [list $inst [lindex $loads 0]]]
  }
  set kept 0
  foreach group [split_by_location $items $tie_fanout $span] {
    lassign [lindex $group 0 2] tie
    set net [[$tie findITerm $port] getNet]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y entry
      lassign $entry other load
      incr sum_x $x
      incr sum_y $y
      if {$other eq $tie} {
        continue
      }
      set other_net [$load getNet]
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
    }
    set master [$tie getMaster]
    $tie setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    incr kept
  }
  puts "$cell: [llength $items] loads share $kept tie cells"
}
# spare area against the budget, every tie that feeds a spare counted whole
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set area [spare_cell_area $inst]
  set cell_area [expr {$cell_area + $area}]
  set spare 0
  if {[string match spare_* [$inst getName]]} {
    set spare 1
  } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set port [expr {[[$inst getMaster] getName] eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
    foreach iterm [[[$inst findITerm $port] getNet] getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        set spare 1
      }
    }
  }
  if {$spare} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spare cells: %d modules, %.0f um2 with their ties, %.2f%% of %.0f um2" \
  $module $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area > $spare_area_limit * $cell_area} {
  error "spare cells over [expr {100 * $spare_area_limit}]% of the cell area"
}

global_connect

# dont_touch once the supplies are joined, since global_connect skips such cells
foreach inst $spare_gates {
  $inst setDoNotTouch 1
}

estimate_parasitics -placement
report_design_area
write_db $build_dir/global_place.odb
