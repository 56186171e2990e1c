source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl

read_physical
load_design $build_dir/scan.odb
read_mode_constraints func
setup_layers_and_rc
hold_dac_port

# one tie cell beside each load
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
set input_registers {}
set input_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_low [expr {[$macro getOrient] eq "R0"}]
  set y [expr {$pins_low ? [$box yMin] - [ord::microns_to_dbu $register_depth]
    : [$box yMax] + [ord::microns_to_dbu $register_depth]}]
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
  }
}
puts "[llength $input_registers] sram input registers held, [llength $input_buffers] sram input buffers held"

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
foreach net [lsort -unique $tree_nets] {
  if {[llength [$net getITerms]] > 9} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# timing-driven placement keeps the buffers of its trial repairs
global_placement -density $place_density -timing_driven -routability_driven
foreach inst [concat $pad_cells $read_registers $input_registers $input_buffers] {
  $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
release_dac_port
global_connect

estimate_parasitics -placement
report_design_area
write_db $build_dir/global_place.odb
