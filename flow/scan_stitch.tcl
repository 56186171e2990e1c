source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl

read_physical
load_design $build_dir/global_place.odb
set block [ord::get_db_block]

# registers by clock and edge
# A synchronizer's second stage travels with its first, so that the two stay in order and
# no chain ends on a first stage.
set groups {}
foreach inst [scan_flops] {
  set name [$inst getName]
  lassign [clock_source $inst] clock inverted
  if {[regexp {stage2[^/]*$} $name]} {
    set first [$block findInst [regsub {stage2([^/]*)$} $name {stage1\1}]]
    if {$first ne "NULL"} {
      if {[clock_source $first] ne [list $clock $inverted]} {
        error "$name and [$first getName] are clocked apart"
      }
      continue
    }
  }
  set members [list $inst]
  if {[regexp {stage1[^/]*$} $name]} {
    set second [$block findInst [regsub {stage1([^/]*)$} $name {stage2\1}]]
    if {$second eq "NULL"} {
      error "$name has no second stage"
    }
    lappend members $second
  }
  set location [$inst getLocation]
  dict lappend groups "$clock $inverted" [list {*}[ord::dbu_to_microns [lindex $location 0]] \
    [ord::dbu_to_microns [lindex $location 1]] $members]
}

# order by location
# Each chain runs north up the western half of its area and back south down the eastern
# half, in bands that alternate direction, so that both ends lie near the south scan pads.
set band_height 30.0
proc band_order {units descending} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int(floor([lindex $unit 1] / $::band_height))}] $unit
  }
  set ordered {}
  set keys [lsort -integer [dict keys $bands]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $bands $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc chain_order {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  return [concat [band_order [lrange $units 0 [expr {$half - 1}]] 0] \
    [band_order [lrange $units $half end] 1]]
}

proc group_units {clock inverted} {
  if {[dict exists $::groups "$clock $inverted"]} {
    return [dict get $::groups "$clock $inverted"]
  }
  return {}
}

# chains and their registers, falling-edge registers first
# core_clk is cut into three strips of equal register count, west to east.
set chains {}
foreach clock [list adc_clk spi_sck] index {3 4} {
  dict set chains $index [concat [chain_order [group_units $clock 1]] [chain_order [group_units $clock 0]]]
}
foreach edge {1 0} {
  set strips($edge) {}
  set units [lsort -real -index 0 [group_units core_clk $edge]]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set strip {}
  set count 0
  set index 0
  foreach unit $units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$index < 2 && $count >= ($index + 1) * $total / 3.0} {
      lappend strips($edge) $strip
      set strip {}
      incr index
    }
  }
  lappend strips($edge) $strip
  while {[llength $strips($edge)] < 3} {
    lappend strips($edge) {}
  }
}
foreach index {0 1 2} {
  dict set chains $index [concat [chain_order [lindex $strips(1) $index]] [chain_order [lindex $strips(0) $index]]]
}
foreach clock [dict keys $groups] {
  puts [format "%s %s: %d synchronizer or single units" [lindex $clock 0] \
    [expr {[lindex $clock 1] ? "falling" : "rising"}] [llength [dict get $groups $clock]]]
  if {[lindex $clock 0] ni {core_clk adc_clk spi_sck}} {
    error "registers on clock $clock have no chain"
  }
}

# A DAC launch register's Q also drives the gate in front of its pad, so its scan link
# leaves through a buffer beside it, and the link's length never slows that pin.
proc scan_link {inst net} {
  if {![string match u_core/u_dac_if/* [$inst getName]]} {
    return $net
  }
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set buffer [odb::dbInst_create [ord::get_db_block] $master "[$inst getName]_scan_link"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $link
  return $link
}

# ADC capture registers, two behind each adc_d pad
set capture_registers {}
foreach bterm [$block getBTerms] {
  if {![string match adc_d* [$bterm getName]]} {
    continue
  }
  lassign [pad_core_net [$bterm getName]] pad pad_pin
  set count 0
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      dict set capture_registers [[$iterm getInst] getName] 1
      incr count
    }
  }
  if {$count != 2} {
    error "[$bterm getName] reaches $count capture registers, not 2"
  }
}
if {[dict size $capture_registers] == 0} {
  error "no adc_d capture registers found"
}

# The tree stage pads the clock of each early capture register with up to six sg13g2_buf_1
# (pad_early_registers), chosen from the placement estimate, and the register before it on
# the chain may have none. A capture register therefore takes its scan data from another
# register through a delay cell of about six such buffers (0.25 ns at fast), so that the
# link holds whatever the padding. On route-18 capture_i[9] had three and its link from
# capture_i[8] held by 0.070 ns at fast.
set capture_scan_delay sg13g2_dlygate4sd3_1
proc scan_hold {inst net} {
  set master [[ord::get_db] findMaster $::capture_scan_delay]
  set cell [odb::dbInst_create [ord::get_db_block] $master "[$inst getName]_scan_link"]
  lassign [$inst getLocation] x y
  $cell setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $cell setPlacementStatus PLACED
  set link [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_link_net"]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $link
  return $link
}

# stitch
# Each SCD takes the previous register's Q. The last Q drives the scan_en gate in front of
# the scan_out pad, whose tie cell is removed.
set delay_cells 0
set report [open $build_dir/reports/scan_chains.rpt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [pad_core_net scan_in\[$index\]] pad pad_pin
  set previous [$pad_pin getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    $pad_pin connect $previous
  }
  set length 0
  foreach unit [dict get $chains $index] {
    foreach inst [lindex $unit 2] {
      if {$length > 0 && [dict exists $capture_registers [$inst getName]]} {
        set previous [scan_hold $inst $previous]
        incr delay_cells
      }
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
      set previous [scan_link $inst $previous]
      puts $report "$index [$inst getName]"
      incr length
    }
  }
  if {$length == 0} {
    error "scan chain $index is empty"
  }

  lassign [pad_core_net scan_out\[$index\]] pad pad_pin
  set gate ""
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by its scan_en gate"
  }
  set gate_input [$gate findITerm A]
  set old [$gate_input getNet]
  $gate_input connect $previous
  if {$old ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  puts [format "scan chain %d: %d registers, %s" $index $length [$gate getName]]
}
close $report
puts "$delay_cells capture registers take scan data through $capture_scan_delay"

global_connect
write_db $build_dir/stitch.odb
