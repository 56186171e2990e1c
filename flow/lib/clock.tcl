proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_pin_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the kit's Liberty limits fanout to 8 on clock nets too
proc has_spare_fanout {net} {
  return [expr {[llength [clock_pin_loads $net]] < $::clock_cluster_size}]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net never shares its driver's name, which Verilog does not allow in one module
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  $net setSigType CLOCK
  return $net
}

# A falling-edge register is clocked through an inverter, and synthesis shares one inverter
# among registers that sit far apart (ADC capture and DAC launch along their pad rows).
# Each such register gets its own inverter beside it, so that the tree reaches all of them
# as ordinary leaves instead of through a late subtree.
proc split_clock_inverters {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_inv_* $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set loads [clock_pin_loads $output]
    set clock_pins 1
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set clock_pins 0
      }
    }
    if {!$clock_pins || [llength $loads] < 2 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set index 0
    foreach iterm $loads {
      set register [$iterm getInst]
      lassign [$register getLocation] x y
      set name "[$inst getName]_split_$index"
      set inverter [new_cell $master $name $x $y]
      set net [new_clock_net $name]
      [$inverter findITerm A] connect $input
      [$inverter findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      incr index
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr count
  }
  puts "$count shared clock inverters split, one per register"
}

# count buffers evenly from a start to an end point, each driving a net of its own
proc buffer_chain {input start_x start_y end_x end_y count master prefix} {
  set nets {}
  set previous $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$start_x + ($end_x - $start_x) * $i / double($count)}]
    set y [expr {$start_y + ($end_y - $start_y) * $i / double($count)}]
    set buffer [new_cell $master "${prefix}_$i" $x $y]
    set net [new_clock_net "${prefix}_$i"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    lappend nets $net
    set previous $net
  }
  return $nets
}

# buffers on a line from the core pin of a clock pad to a point, every spacing um along the
# wire's Manhattan length; the last buffer takes every load of the pad's net
proc insert_trunk {port end_x end_y spacing master} {
  set pad [pad_of_port $port]
  set core_pin [$pad findITerm p2c]
  set pad_net [$core_pin getNet]
  lassign [$core_pin getAvgXY] found start_x start_y
  set end_x [ord::microns_to_dbu $end_x]
  set end_y [ord::microns_to_dbu $end_y]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing])))}]
  set loads [clock_pin_loads $pad_net]

  set nets [buffer_chain $pad_net $start_x $start_y $end_x $end_y $count $master "${port}_trunk"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [lindex $nets end]
  }
  puts [format "%s trunk: %d x %s over %.0f um" $port $count $master [ord::dbu_to_microns $length]]
  return $nets
}

# One region for each lane: the rows of its two SRAMs, halfway to the next lane, from reach
# west of the lane column to the east edge. The last region, the rest of the core, takes
# every sink that no lane region holds.
proc lane_regions {reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lanes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $::delay_line_master $::sine_table_master]} {
      continue
    }
    if {![regexp {lane\D*(\d+)} [$inst getName] -> lane]} {
      error "cannot find the lane index in [$inst getName]"
    }
    set box [$inst getBBox]
    dict lappend lanes $lane [list [$box xMin] [$box yMin] [$box yMax]]
  }

  set rows {}
  dict for {lane boxes} $lanes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    lappend rows [list $lane $x0 $y0 $y1]
  }
  set rows [lsort -integer -index 2 $rows]

  set regions {}
  set reach [ord::microns_to_dbu $reach]
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] lane x0 y0 y1
    set lower [expr {$i == 0 ? [$core yMin] : ([lindex $rows $i-1 3] + $y0) / 2}]
    set upper [expr {$i == [llength $rows] - 1 ? [$core yMax] : ($y1 + [lindex $rows $i+1 2]) / 2}]
    lappend regions [list lane$lane [expr {$x0 - $reach}] $lower [$core xMax] $upper]
  }
  lappend regions [list west [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  return $regions
}

# A trunk of its own from the pad to the sink centre of each region, so that each tree
# below spans one region. Returns name, first buffer and nets of each branch.
proc insert_branched_trunk {port regions spacing master} {
  set pad [pad_of_port $port]
  set core_pin [$pad findITerm p2c]
  set pad_net [$core_pin getNet]
  lassign [$core_pin getAvgXY] found start_x start_y

  set members [dict create]
  foreach iterm [clock_pin_loads $pad_net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict lappend members $name $iterm
        break
      }
    }
  }

  set branches {}
  foreach region $regions {
    set name [lindex $region 0]
    if {![dict exists $members $name]} {
      continue
    }
    set loads [dict get $members $name]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set end_x [expr {$sum_x / [llength $loads]}]
    set end_y [expr {$sum_y / [llength $loads]}]
    set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / [ord::microns_to_dbu $spacing])))}]

    set nets [buffer_chain $pad_net $start_x $start_y $end_x $end_y $count $master "${port}_trunk_${name}"]
    set first [[ord::get_db_block] findInst "${port}_trunk_${name}_1"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [lindex $nets end]
    }
    set micron [ord::microns_to_dbu 1.0]
    puts [format "%s branch %s: %d sinks, %d x %s over %.0f um to (%.0f, %.0f)" $port $name [llength $loads] \
      $count $master [expr {$length / $micron}] [expr {$end_x / $micron}] [expr {$end_y / $micron}]]
    lappend branches [list $name $first $nets]
  }
  return $branches
}

# The tree builder buffers the pad's net again as a small tree of its own in front of the
# branches, two levels on every branch. Those buffers are taken out and the branches hang
# on the pad's net again.
proc remove_root_buffers {port branches} {
  set pad_net [[[pad_of_port $port] findITerm p2c] getNet]
  set firsts [lmap branch $branches {[lindex $branch 1] getName}]
  set buffers [dict create]
  foreach branch $branches {
    set net [[[lindex $branch 1] findITerm A] getNet]
    while {$net ne $pad_net} {
      set driver [[net_driver $net] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "[$driver getName] between the pad and a branch is not a buffer"
      }
      dict set buffers [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  dict for {name buffer} $buffers {
    foreach iterm [clock_pin_loads [[$buffer findITerm X] getNet]] {
      set load [[$iterm getInst] getName]
      if {$load ni $firsts && ![dict exists $buffers $load]} {
        error "$name also drives $load"
      }
    }
  }
  foreach branch $branches {
    set input [[lindex $branch 1] findITerm A]
    $input disconnect
    $input connect $pad_net
  }
  dict for {name buffer} $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "[dict size $buffers] buffers taken out between the $port pad and its branches"
}

# latest arrival of the registers below a net, each counted from its own clock edge
proc latest_register_arrival {net} {
  set registers [registers_below $net]
  if {[llength $registers] == 0} {
    error "no registers below [$net getName]"
  }
  set latest 0.0
  foreach inst $registers {
    lassign [clock_source $inst] source inverted
    set period [get_property [get_clocks $source] period]
    set latest [expr {max($latest, [clock_arrival $inst CLK] - ($inverted ? $period / 2 : 0))}]
  }
  return $latest
}

# A branch whose latest register arrives early gets buffers at its start, beside the pad,
# until it is within a step of the latest branch, so that balancing never adds to the
# insertion delay. Each buffer is counted at the delay of the branch's first buffer.
proc balance_trunk_branches {branches step master} {
  foreach pass {1 2 3 4} {
    set lates {}
    foreach branch $branches {
      lassign $branch name first nets
      lappend lates [latest_register_arrival [lindex $nets end]]
    }
    set latest [tcl::mathfunc::max {*}$lates]
    set added 0
    foreach branch $branches late $lates {
      lassign $branch name first nets
      puts [format "pass %d: branch %s latest arrival %.3f ns, %.3f before the latest" $pass $name $late [expr {$latest - $late}]]
      if {$latest - $late <= $step} {
        continue
      }
      set input [$first findITerm A]
      set stage [expr {[get_property [get_pins "[$first getName]/X"] arrival_max_rise] \
        - [get_property [get_pins "[$first getName]/A"] arrival_max_rise]}]
      set count [expr {int(floor(($latest - $late) / $stage))}]
      lassign [$first getLocation] x y
      for {set i 1} {$i <= $count} {incr i} {
        set name_i "[$first getName]_delay_${pass}_$i"
        set buffer [new_cell $master $name_i $x $y]
        set net [new_clock_net $name_i]
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# double width and spacing on the trunk
proc trunk_rule {name layers} {
  set widths {}
  set spacings {}
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend widths $layer [ord::dbu_to_microns [expr {2 * [$tech_layer getWidth]}]]
    lappend spacings $layer [ord::dbu_to_microns [expr {2 * [$tech_layer getSpacing]}]]
  }
  create_ndr -name $name -width $widths -spacing $spacings
}

# SRAM clock pins are taken off while the tree is built, so that the tree builder does not
# give them a macro tree of their own
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend detached [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Each SRAM clock pin is driven by a buffer of its own, fed from the net that feeds the
# register tree's nearest leaf buffer on the same clock net, so that the SRAM is clocked
# like those registers.
proc attach_macro_clocks {detached master} {
  foreach entry $detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set roots [list $root]
    set gate [net_driver $root]
    if {$gate ne "" && [[$gate getInst] findITerm GCLK] ne "NULL"} {
      set gate_name [[$gate getInst] getName]
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${gate_name}_clone_" [$inst getName]] == 0} {
          lappend roots [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set candidates {}
    foreach tree_root $roots {
      lappend candidates {*}[tree_nets $tree_root]
    }
    foreach net $candidates {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        if {$driver eq "" || [[$driver getInst] findITerm GCLK] eq "NULL" || ![has_spare_fanout $net]} {
          continue
        }

        # a gate that drives its registers without buffers takes the SRAM's buffer itself
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
        continue
      }
      if {![has_spare_fanout $net]} {
        continue
      }
      set leaf 0
      foreach load [clock_pin_loads $net] {
        if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }

      # the buffer hangs on the net above the leaf, so that net needs the spare load
      if {![has_spare_fanout [[[$driver getInst] findITerm A] getNet]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[$driver getInst] findITerm A]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf buffer found for [[$iterm getInst] getName]"
    }
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [new_cell $master $name $pin_x $pin_y]
    set net [new_clock_net $name]
    [$buffer findITerm A] connect [$best getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "%s clocked beside leaf %s, %.0f um away" $name \
      [[$best getInst] getName] [ord::dbu_to_microns $best_distance]]
  }
}

# every net below a clock net through buffers
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_pin_loads $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# groups of at most size items {x y payload}, cut in halves across their longer side, and
# with a span given, cut further until no group is wider or taller than it
proc split_by_location {items size {span 0}} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && ($span == 0 || max($width, $height) <= $span))} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -real -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_by_location [lrange $items 0 [expr {$half - 1}]] $size $span] \
    [split_by_location [lrange $items $half end] $size $span]]
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A group whose bounding box overlaps an SRAM lies on more than one side of it, and its
# gate would drive a wire around the SRAM. Such a group is cut along the SRAM's edge that
# divides it most evenly, until every group keeps to one side.
proc split_around_macros {items boxes} {
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {[lindex $xs end] <= $x_min || [lindex $xs 0] >= $x_max || [lindex $ys end] <= $y_min || [lindex $ys 0] >= $y_max} {
      continue
    }
    set best {}
    set best_size 0
    foreach side {west east south north} {
      set part {}
      set rest {}
      foreach item $items {
        lassign $item x y
        switch $side {
          west {set inside [expr {$x < $x_min}]}
          east {set inside [expr {$x >= $x_max}]}
          south {set inside [expr {$y < $y_min}]}
          north {set inside [expr {$y >= $y_max}]}
        }
        if {$inside} {
          lappend part $item
        } else {
          lappend rest $item
        }
      }
      set size [expr {min([llength $part], [llength $rest])}]
      if {$size > $best_size} {
        set best [list $part $rest]
        set best_size $size
      }
    }
    if {$best_size > 0} {
      return [concat [split_around_macros [lindex $best 0] $boxes] [split_around_macros [lindex $best 1] $boxes]]
    }
  }
  return [list $items]
}

# A clock gate in front of hundreds of registers spread over a lane gets a deep subtree of
# its own, which arrives up to 1 ns after the ungated registers. Such a gate is cloned, one
# clone for each compact group of its registers, and each clone sits among its group.
proc clone_clock_gates {size span} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_*lgcp_* $master]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set items {}
    foreach iterm [clock_pin_loads $output] {
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $x $y $iterm]
    }
    set groups {}
    foreach part [split_around_macros $items $boxes] {
      lappend groups {*}[split_by_location $part $size $span]
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]

      # the gate itself keeps the first group and moves to its middle
      if {$index == 0} {
        $inst setLocation $x $y
        continue
      }
      set name "[$inst getName]_clone_$index"
      set clone [new_cell $master $name $x $y]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [new_clock_net $name]
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
  }
  puts "$count clock gate clones added, at most $size registers a gate within $span um"
}

# registers below a clock pin, through buffers, inverters and gates
proc registers_below {net} {
  set registers {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [clock_pin_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend registers $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend registers {*}[registers_below [[$inst findITerm X] getNet]]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $registers
}

proc clock_arrival {inst edge_pin} {
  return [get_property [get_pins "[$inst getName]/$edge_pin"] arrival_max_rise]
}

# A sink whose registers arrive late is moved up its tree to the buffer net whose arrival is
# earlier by that lateness. This serves the clock gates and the falling-edge inverters, whose
# registers otherwise arrive after the ungated, rising-edge ones (the input pad is slower to
# fall than to rise).
proc advance_late_sinks {clock threshold} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks $clock] period]

  # reference: registers fed by buffers alone, rising edge
  set reference {}
  set roots {}
  foreach inst [scan_flops] {
    lassign [clock_source $inst] source inverted
    if {$source ne $clock} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set plain 1
    while {1} {
      set driver [net_driver $net]
      set master [[[$driver getInst] getMaster] getName]
      if {[[[$driver getInst] getMaster] isPad]} {
        break
      }
      if {[string match sg13g2_buf_* $master]} {
        set net [[[$driver getInst] findITerm A] getNet]
        continue
      }
      set plain 0
      if {[string match sg13g2_inv_* $master]} {
        set pin [[$driver getInst] findITerm A]
      } else {
        set pin [[$driver getInst] findITerm CLK]
      }
      if {[lsearch -exact $roots $pin] < 0} {
        lappend roots $pin
      }
      break
    }
    if {$plain} {
      lappend reference [clock_arrival $inst CLK]
    }
  }
  set sum 0.0
  foreach value $reference {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $reference]}]

  set moved 0
  foreach pin $roots {
    set driver [$pin getInst]
    set inverted [string match sg13g2_inv_* [[$driver getMaster] getName]]
    set output [expr {$inverted ? [$driver findITerm Y] : [$driver findITerm GCLK]}]
    set registers [registers_below [$output getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    set sum 0.0
    foreach register $registers {
      set sum [expr {$sum + [clock_arrival $register CLK]}]
    }
    set late [expr {$sum / [llength $registers] - $mean - ($inverted ? $period / 2 : 0)}]
    if {$late < $threshold} {
      continue
    }

    # walk up through buffers to the net whose earlier arrival comes nearest the lateness,
    # only onto a net that stays within the fanout limit
    set edge [expr {$inverted ? "fall" : "rise"}]
    set start [get_property [get_pins "[$driver getName]/[[$pin getMTerm] getName]"] arrival_max_$edge]
    set net [$pin getNet]
    set target $net
    set error $late
    while {1} {
      set source [net_driver $net]
      if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set above [[[$source getInst] findITerm A] getNet]
      set arrival [get_property [get_pins "[[$source getInst] getName]/A"] arrival_max_$edge]
      set net $above
      set gain [expr {$start - $arrival}]
      if {[has_spare_fanout $above] && abs($gain - $late) < $error} {
        set target $above
        set error [expr {abs($gain - $late)}]
      }
      if {$gain >= $late} {
        break
      }
    }
    if {$target ne [$pin getNet]} {
      $pin disconnect
      $pin connect $target
      incr moved
      puts [format "%s %s: registers %.3f ns late, moved to %s" $clock [$driver getName] $late [$target getName]]
    }
  }
  puts [format "%s: %d sinks advanced, reference arrival %.3f ns over %d registers" $clock $moved $mean [llength $reference]]
}

# registers that an input pad drives, or that launch through the gate in front of an
# output pad
proc port_registers {pattern} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pad [pad_of_port [$bterm getName]]
    set nets {}
    if {[$pad findITerm p2c] ne "NULL"} {
      lappend nets [[$pad findITerm p2c] getNet]
    } else {
      set gate [[net_driver [[$pad findITerm c2p] getNet]] getInst]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend nets [$iterm getNet]
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          lappend registers [$iterm getInst]
        }
      }
    }
  }
  return [lmap name [lsort -unique [lmap inst $registers {$inst getName}]] {[ord::get_db_block] findInst $name}]
}

# registers on one clock, either edge
proc clock_registers {clock} {
  set registers {}
  foreach inst [scan_flops] {
    if {[lindex [clock_source $inst] 0] eq $clock} {
      lappend registers $inst
    }
  }
  return $registers
}

# One delay cell of the given master in front of the D pin of each register, beside it,
# marked dont_touch so that no later repair removes, resizes or adds to it; the register
# then reads its port through the same structure as every other. global_connect skips a
# dont_touch cell, so its supply pins take the register's nets here.
proc delay_register_inputs {registers master} {
  set count 0
  foreach inst $registers {
    set pin [$inst findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on its D pin"
    }
    lassign [$inst getLocation] x y
    set cell_master [[ord::get_db] findMaster $master]
    set cell [new_cell $master "[$inst getName]_lane_delay" \
      [expr {$x + [[$inst getMaster] getWidth] + [$cell_master getWidth] / 2.0}] \
      [expr {$y + [$cell_master getHeight] / 2.0}]]
    set delayed [odb::dbNet_create [ord::get_db_block] "[$inst getName]_lane_delay_net"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $delayed
    $pin disconnect
    $pin connect $delayed
    foreach supply [$cell getITerms] {
      if {[[$supply getMTerm] getSigType] in {POWER GROUND}} {
        set register_supply [$inst findITerm [[$supply getMTerm] getName]]
        if {$register_supply eq "NULL" || [$register_supply getNet] eq "NULL"} {
          error "[$inst getName] has no net on [[$supply getMTerm] getName]"
        }
        $supply connect [$register_supply getNet]
      }
    }
    $cell setDoNotTouch 1
    incr count
  }
  puts "$count registers read their port through $master"
  return $count
}


# Each register whose clock, counted from its own edge at the pin, arrives more than a step
# before the latest gets a buffer in front of its clock pin, or in front of its own
# inverter, until all of them sample within one step. A row of capture registers along a
# pad edge, for one, is reached at its ends later than in its middle. With shared set, a
# leaf buffer whose registers are all early gets one buffer in front of it instead of one
# for each register, which costs an eighth of the clock power.
proc pad_early_registers {registers step master {shared 0}} {
  foreach pass {1 2 3 4 5 6} {
    set arrivals {}
    foreach inst $registers {
      lassign [clock_source $inst] source inverted
      set period [get_property [get_clocks $source] period]
      set arrival [expr {[clock_arrival $inst CLK] - ($inverted ? $period / 2 : 0)}]
      lappend arrivals [list $arrival $inst]
    }
    set latest [lindex [lsort -real -index 0 $arrivals] end 0]
    set early [dict create]
    foreach entry $arrivals {
      lassign $entry arrival inst
      if {$latest - $arrival > $step} {
        dict set early [$inst getName] 1
      }
    }
    set padded 0
    set padded_leaves [dict create]
    foreach entry $arrivals {
      lassign $entry arrival inst
      if {![dict exists $early [$inst getName]]} {
        continue
      }
      set pin [$inst findITerm CLK]
      set driver [net_driver [$pin getNet]]
      set driver_inst [$driver getInst]
      set place_at $inst
      if {$shared && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
        set all_early 1
        foreach load [clock_pin_loads [$pin getNet]] {
          if {![dict exists $early [[$load getInst] getName]]} {
            set all_early 0
          }
        }
        if {$all_early} {
          if {[dict exists $padded_leaves [$driver_inst getName]]} {
            continue
          }
          dict set padded_leaves [$driver_inst getName] 1
          set pin [$driver_inst findITerm A]
          set place_at $driver_inst
        }
      }
      if {$place_at eq $inst && [string match sg13g2_inv_* [[$driver_inst getMaster] getName]]
          && [llength [clock_pin_loads [$pin getNet]]] == 1} {
        set pin [$driver_inst findITerm A]
      }
      lassign [$place_at getLocation] x y
      set name "[$place_at getName]_clock_delay_$pass"
      set buffer [new_cell $master $name $x $y]
      set net [new_clock_net $name]
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm X] connect $net
      $pin disconnect
      $pin connect $net
      incr padded
    }
    puts [format "pass %d: %d registers early, %d buffers added (%d before leaves), latest %.3f ns" \
      $pass [dict size $early] $padded [dict size $padded_leaves] $latest]
    if {$padded == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# The tree builder balances a light clock net with a dummy load: a cell with its output
# unconnected, there only for its input capacitance. Where it took a buffer for that
# (sg13g2_buf_16 at 17 fF, sg13g2_buf_8 at 8.6 fF), the buffer's output stage switches at
# every clock edge all the same: route-13 spends 0.62 mW in 51 such buffers. Each is
# replaced by the inverter whose input capacitance is nearest (read at the corner given),
# which loads the net within 6 fF, about 1 ps on the tree buffers that drive these nets,
# for a fraction of the internal power. Dummies are taken in name order.
proc lighten_dummy_loads {inverters corner} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set capacitance [dict create]
  foreach master $inverters {
    dict set capacitance $master [pin_capacitance $master A $corner]
  }
  set dummies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkload* [$inst getName]] || ![string match sg13g2_buf_* $master]} {
      continue
    }
    if {[[$inst findITerm X] getNet] ne "NULL"} {
      continue
    }
    lappend dummies [list [$inst getName] $inst]
  }
  set replaced [dict create]
  foreach entry [lsort -index 0 $dummies] {
    lassign $entry name inst
    set master [[$inst getMaster] getName]
    set load [pin_capacitance $master A $corner]
    set best ""
    dict for {inverter cap} $capacitance {
      set difference [expr {abs($cap - $load)}]
      if {$best eq "" || $difference < $best_difference} {
        set best $inverter
        set best_difference $difference
      }
    }
    set net [[$inst findITerm A] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbInst_destroy $inst
    set inverter [new_cell $best $name $x $y]
    [$inverter findITerm A] connect $net
    dict incr replaced "$master -> $best"
  }
  dict for {change count} $replaced {
    puts "dummy loads $change: $count"
  }
}

proc pin_capacitance {master pin corner} {
  set lib_pins [get_lib_pins sg13g2_stdcell_${corner}_*/$master/$pin]
  if {[llength $lib_pins] != 1} {
    error "no single $corner Liberty pin $master/$pin"
  }
  return [get_property [lindex $lib_pins 0] capacitance]
}

# true when the buffers above a clock buffer lead up to a clock gate
proc below_clock_gate {inst} {
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# The tree builder gives every buffer that it adds the size of its characterization buffer.
# Every buffer below a clock gate, whose registers mostly hold, takes the gated master, and
# the leaves of the free-running tree, which drive only clock pins, take the leaf master.
# The smaller leaves delay the free-running registers towards the gated ones, which the
# padding after the tree would otherwise do with a buffer at each register.
proc resize_clock_buffers {leaf_master gated_master} {
  set db [ord::get_db]
  set resized [dict create $leaf_master 0 $gated_master 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [clock_pin_loads [[$inst findITerm X] getNet]] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {[below_clock_gate $inst]} {
      set master $gated_master
    } elseif {$leaf} {
      set master $leaf_master
    } else {
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      dict incr resized $master
    }
  }
  dict for {master count} $resized {
    puts "$count clock buffers resized to $master"
  }
}
