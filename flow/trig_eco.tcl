source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/eco.tcl

file delete -force $build_dir/edited.def $build_dir/edited.odb $build_dir/changed_nets.txt
read_physical
read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# wiring above Metal4, or a non-default rule, which the change must leave as it is
set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc high_wiring {net} {
  if {[$net getNonDefaultRule] ne "NULL"} {
    return 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $::itr begin $wire
  while {[$::itr getNextPath $::path]} {
    while {[$::itr getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
      if {[$layer getRoutingLevel] > $::top_level} {
        return 1
      }
    }
  }
  return 0
}

# A gate of the change that reads a net with wiring above Metal4 reads a copy of it behind
# buffers instead, the nearest with a load to spare and no such wiring, so that the net
# keeps its wiring. With full set, the nearest copy without such wiring is taken whatever
# its loads.
proc buffered_copy {net x y {full 0}} {
  set seen [list [$net getName]]
  set frontier [list $net]
  set best ""
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach current $frontier {
      set neighbours {}
      set driver [driver_of $current]
      if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend neighbours [[$driver findITerm A] getNet]
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend neighbours [[$inst findITerm X] getNet]
        }
      }
      foreach other $neighbours {
        if {$other eq "NULL" || [$other getName] in $seen} {
          continue
        }
        lappend seen [$other getName]
        lappend next $other
        if {[high_wiring $other] || (!$full && [net_loads $other] >= $::max_fanout)} {
          continue
        }
        foreach iterm [$other getITerms] {
          lassign [cell_center [$iterm getInst]] ox oy
          set distance [expr {abs($ox - $x) + abs($oy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
    set frontier $next
  }
  return $best
}

# A net with no load to spare and no buffered copy gives its load nearest to the gate to a
# spare buffer, which it then drives in that load's place, and the gate reads the buffer.
proc split_load {net x y} {
  set master [lindex $::spare_cells [expr {[lsearch -exact $::spare_cells buf] + 1}]]
  lassign [take_spare $master $x $y] buffer distance
  lassign [cell_center $buffer] bx by
  set nearest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [cell_center [$iterm getInst]] lx ly
    set load_distance [expr {abs($lx - $bx) + abs($ly - $by)}]
    if {$nearest eq "" || $load_distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $load_distance
    }
  }
  set output [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_net"]
  connect_pin [$buffer findITerm X] $output
  connect_pin $nearest $output
  connect_pin [$buffer findITerm A] $net
  return $output
}

# Every net whose pins change is routed again, on Metal2 to Metal4. Whether it has wiring
# above Metal4 is read when it is first touched, since a dead gate's output net is
# destroyed before the end.
set changed {}
set moves {}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc touch_net {net iterm move} {
  if {![dict exists $::changed [$net getName]]} {
    dict set ::changed [$net getName] [high_wiring $net]
  }
  dict lappend ::moves [$net getName] [list [pin_name $iterm] $move]
}
proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch_net $net $iterm leaves
    $iterm disconnect
  }
}
proc connect_pin {iterm net} {
  disconnect_pin $iterm
  $iterm connect $net
  touch_net $net $iterm joins
}

# pins of the change on nets with wiring above Metal4 that keep their wiring
set held_pins {}
set notes {}
proc held_pin {net pin outcome} {
  dict lappend ::held_pins [$net getName] [list $pin $outcome]
}

# free spares: a spare gate whose inputs all hang on ties, and a spare register whose data
# input does
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_tie $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $antenna_diode} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK SCE SCD RESET_B}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_of $net] eq "" || ![is_tie [driver_of $net]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts "free spares: [llength $insts] $master"
}

# edits from the patched netlist, mapped onto spare types
set cells {}
set registers {}
set reconnects {}
proc eco_cell {name master pins origin} {
  lappend ::cells [list $name $master $pins]
}
proc eco_register {name d_net q_net candidates} {
  lappend ::registers [list $name $d_net $q_net $candidates]
}
proc eco_reconnect {name pin net} {
  lappend ::reconnects [list $name $pin $net]
}
source $::env(EDITS)

# nets by name: an existing net, a new register's output, or a new net of the change
set aliases {}
proc eco_net {name} {
  if {[dict exists $::aliases $name]} {
    return [dict get $::aliases $name]
  }
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::aliases $name $net
  return $net
}

# where each gate belongs: the mean of the placed cells on its nets, in passes, so that a
# gate whose nets are all new follows its new neighbours. A net of more than four pins
# counts by its driver alone, since its far loads pulled gates of trig-16 up to 265 um
# away from the logic that they join.
set anchors {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach cell $cells {
    lassign $cell name master pins
    if {[dict exists $anchors $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach {pin net_name} $pins {
      set net [$block findNet [db_name $net_name]]
      if {$net ne "NULL" && ![dict exists $aliases $net_name]} {
        foreach iterm [$net getITerms] {
          if {[llength [$net getITerms]] > 4 && ![$iterm isOutputSignal]} {
            continue
          }
          lassign [cell_center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach other $cells {
        if {[lindex $other 0] ne $name && [dict exists $anchors [lindex $other 0]]
            && $net_name in [lindex $other 2]} {
          lassign [dict get $anchors [lindex $other 0]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set anchors $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# An inverter of the change can also be a spare nand2 with both inputs joined, since a
# module holds one inverter and two nand2: the gates of trig-16 spread over ten modules
# for want of inverters.
proc spare_masters {master} {
  if {$master eq "sg13g2_inv_1"} {
    return {sg13g2_inv_1 sg13g2_nand2_1}
  }
  return [list $master]
}

proc take_spare {master x y} {
  set best ""
  foreach candidate [spare_masters $master] {
    if {![dict exists $::free $candidate]} {
      continue
    }
    foreach inst [dict get $::free $candidate] {
      lassign [cell_center $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_master $candidate
      }
    }
  }
  if {$best eq ""} {
    error "no free spare $master left"
  }
  dict set ::free $best_master [lsearch -all -inline -not -exact [dict get $::free $best_master] $best]
  $best setDoNotTouch 0
  return [list $best $best_distance]
}

proc give_back {inst} {
  dict lappend ::free [[$inst getMaster] getName] $inst
  $inst setDoNotTouch 1
}

set report [open $build_dir/reports/trig_spares.rpt w]

# registers: the nearest free spare register to the gates of its next state
set max_fanout 8
set leaf_reach 200.0
foreach register $registers {
  lassign $register name d_net q_net candidates
  set xs {}
  set ys {}
  foreach cell $cells {
    if {$d_net in [lindex $cell 2] && [dict exists $anchors [lindex $cell 0]]} {
      lassign [dict get $anchors [lindex $cell 0]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    set net [$block findNet [db_name $d_net]]
    if {$net eq "NULL"} {
      error "the next state of $name has no place"
    }
    foreach iterm [$net getITerms] {
      lassign [cell_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [take_spare [lindex $spare_cells [expr {[lsearch -exact $spare_cells flop] + 1}]] $x $y] inst distance
  connect_pin [$inst findITerm D] [eco_net $d_net]
  dict set aliases $q_net [[$inst findITerm Q] getNet]

  # reset from the nearest register that shares it, on a leaf with a load to spare and no
  # wiring above Metal4 (trig-16c took a reset tree net one level up, whose Via4 then went)
  set by_distance [registers_by_distance $inst $candidates]
  set chosen ""
  foreach entry $by_distance {
    lassign $entry reach other
    if {$reach > [ord::microns_to_dbu $leaf_reach]} {
      break
    }
    set net [[$other findITerm RESET_B] getNet]
    if {[net_loads $net] < $max_fanout && ![high_wiring $net]} {
      set chosen $net
      break
    }
  }
  # a reset tree with no leaf to spare nearby is joined one level up
  if {$chosen eq "" && [llength $by_distance] > 0} {
    set net [[[lindex $by_distance 0 1] findITerm RESET_B] getNet]
    while {$chosen eq ""} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[net_loads $net] < $max_fanout && ![high_wiring $net]} {
        set chosen $net
      }
    }
  }
  # failing that, the nearest leaf without wiring above Metal4 gives a load to a spare buffer
  if {$chosen eq ""} {
    foreach entry $by_distance {
      set net [[[lindex $entry 1] findITerm RESET_B] getNet]
      if {![high_wiring $net]} {
        lassign [cell_center $inst] rx ry
        set chosen [split_load $net $rx $ry]
        break
      }
    }
  }
  if {$chosen eq ""} {
    error "no reset net with a load to spare for [$inst getName]"
  }
  connect_pin [$inst findITerm RESET_B] $chosen
  lassign [cell_center $inst] rx ry
  puts $report [format "register %s on spare %s at (%.1f, %.1f), %.1f um from its logic, reset %s" \
    $name [$inst getName] [ord::dbu_to_microns $rx] [ord::dbu_to_microns $ry] \
    [ord::dbu_to_microns $distance] [$chosen getName]]
}

# gates: a spare for each, then passes that move a gate to a free spare nearer the mean of
# the pins on its nets, the new gates at their spares, until none moves
set chosen {}
foreach cell $cells {
  lassign $cell name master pins
  if {![dict exists $anchors $name]} {
    error "$name has no place"
  }
  dict set chosen $name [lindex [take_spare $master {*}[dict get $anchors $name]] 0]
}
proc pin_mean {name pins} {
  set xs {}
  set ys {}
  foreach {pin net_name} $pins {
    set net [[ord::get_db_block] findNet [db_name $net_name]]
    if {$net ne "NULL" && ![dict exists $::aliases $net_name]} {
      foreach iterm [$net getITerms] {
        if {[llength [$net getITerms]] > 4 && ![$iterm isOutputSignal]} {
          continue
        }
        lassign [cell_center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach other $::cells {
      if {[lindex $other 0] ne $name && $net_name in [lindex $other 2]} {
        lassign [cell_center [dict get $::chosen [lindex $other 0]]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 8} {incr pass} {
  set moved 0
  foreach cell $cells {
    lassign $cell name master pins
    lassign [pin_mean $name $pins] x y
    set current [dict get $chosen $name]
    lassign [cell_center $current] cx cy
    set current_distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set spare_left 0
    foreach candidate [spare_masters $master] {
      if {[dict exists $free $candidate] && [llength [dict get $free $candidate]] > 0} {
        set spare_left 1
      }
    }
    if {!$spare_left} {
      continue
    }
    lassign [take_spare $master $x $y] other distance
    if {$distance + [ord::microns_to_dbu 5.0] < $current_distance} {
      give_back $current
      dict set chosen $name $other
      incr moved
    } else {
      give_back $other
    }
  }
  puts "gate placement pass $pass: $moved moved"
  if {$moved == 0} {
    break
  }
}

foreach cell $cells {
  lassign $cell name master pins
  set inst [dict get $chosen $name]
  lassign [cell_center $inst] sx sy
  lassign [pin_mean $name $pins] x y
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]

  # a net with wiring above Metal4, or with no load to spare, is read through a buffered copy
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    set input [[$inst findITerm $pin] isInputSignal]
    if {$input && [high_wiring $net]} {
      set copy [buffered_copy $net $sx $sy]
      if {$copy ne ""} {
        puts $report "gate $name reads [$copy getName], a buffered copy of [$net getName]"
        held_pin $net [$inst getName]/$pin "moved to the buffered copy [$copy getName]"
        set net $copy
      } else {
        # every copy without such wiring is full (clip-20's u_core/net11596), so the nearest
        # gives a load to a spare buffer, as a full net does below
        set full_copy [buffered_copy $net $sx $sy 1]
        if {$full_copy ne ""} {
          set copy [split_load $full_copy $sx $sy]
          puts $report "gate $name reads [$copy getName], behind a spare buffer on [$full_copy getName],\
            a full buffered copy of [$net getName]"
          held_pin $net [$inst getName]/$pin "moved behind a spare buffer on the full copy [$full_copy getName]"
          set net $copy
        } else {
          dict set notes [$inst getName]/$pin "no buffered copy without wiring above Metal4"
          puts $report "gate $name reads [$net getName], which has wiring above Metal4 and no buffered copy"
        }
      }
    } elseif {$input && [net_loads $net] >= $max_fanout} {
      set copy [buffered_copy $net $sx $sy]
      if {$copy ne ""} {
        puts $report "gate $name reads [$copy getName], a buffered copy of [$net getName]"
        set net $copy
      } else {
        set net [split_load $net $sx $sy]
        puts $report "gate $name reads [$net getName], behind a spare buffer that also drives one of the full net's loads"
      }
    }
    connect_pin [$inst findITerm $pin] $net
    if {$pin eq "A" && [[$inst getMaster] getName] ne $master} {
      connect_pin [$inst findITerm B] $net
    }
  }
  puts $report [format "gate %s %s on spare %s at (%.1f, %.1f), %.1f um from the mean of its pins" $name \
    $master [$inst getName] [ord::dbu_to_microns $sx] [ord::dbu_to_microns $sy] [ord::dbu_to_microns $distance]]
}

# reconnections
set released {}
foreach reconnect $reconnects {
  lassign $reconnect name pin net_name
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  lappend released [$iterm getNet]
  connect_pin $iterm [eco_net $net_name]
  puts $report "reconnect $name/$pin to $net_name"
}

# dead logic
# A gate whose output no longer has a load is dead. Its inputs go to the nearest tie-low
# cell with a load to spare within the tie span, so that it holds still, and the nets
# that it read may leave more gates dead.
proc free_tie {x y} {
  set best ""
  set best_outside ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $::tie_low 0]} {
      continue
    }
    set net [[$inst findITerm [lindex $::tie_low 1]] getNet]
    if {$net eq "NULL" || [net_loads $net] >= $::tie_fanout} {
      continue
    }
    lassign [cell_center $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance <= [ord::microns_to_dbu $::tie_span] && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
    if {$best_outside eq "" || $distance < $outside_distance} {
      set best_outside $net
      set outside_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$best_outside eq ""} {
    error "no tie-low cell with a load to spare"
  }
  puts $::report [format "nearest tie-low cell with a load to spare is %.1f um away" \
    [ord::dbu_to_microns $outside_distance]]
  return $best_outside
}
set dead 0
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set inst [driver_of $net]
  if {$inst eq "" || [is_tie $inst] || [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
      set outputs_free 0
    }
  }
  if {!$outputs_free} {
    continue
  }
  lassign [cell_center $inst] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      disconnect_pin $iterm
      if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      # an input on a net with wiring above Metal4 stays there, so that the net keeps it
      if {[high_wiring [$iterm getNet]]} {
        puts $::report "dead [pin_name $iterm] stays on [[$iterm getNet] getName], which has wiring above Metal4"
        held_pin [$iterm getNet] [pin_name $iterm] "stays on it (dead gate)"
        continue
      }
      lappend released [$iterm getNet]
      connect_pin $iterm [free_tie $x $y]
    }
  }
  puts $report [format "dead %s %s at (%.1f, %.1f): inputs tied low" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr dead
}

# A tie cell that the change leaves without a load takes one input of a free spare from
# another tie of its kind in the same span, since sign-off counts a tie with no connection
# as a removed cell (trig-16c left spare_31_tie_1 open).
foreach inst [$block getInsts] {
  if {![is_tie $inst]} {
    continue
  }
  set port [expr {[[$inst getMaster] getName] eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
  set net [[$inst findITerm $port] getNet]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  lassign [cell_center $inst] x y
  set moved ""
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
      continue
    }
    lassign [cell_center $other] ox oy
    set other_net [[$other findITerm $port] getNet]
    if {abs($ox - $x) + abs($oy - $y) > [ord::microns_to_dbu $tie_span] || $other_net eq "NULL"
        || [net_loads $other_net] < 2} {
      continue
    }
    foreach load [$other_net getITerms] {
      set gate [$load getInst]
      set master [[$gate getMaster] getName]
      if {[$load isInputSignal] && [string match spare_* [$gate getName]] && [dict exists $free $master]
          && $gate in [dict get $free $master]} {
        $gate setDoNotTouch 0
        connect_pin $load $net
        $gate setDoNotTouch 1
        set moved [$gate getName]/[[$load getMTerm] getName]
        break
      }
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved eq ""} {
    error "tie [$inst getName] has no load left and no spare input to take"
  }
  puts $report "tie [$inst getName] takes $moved"
}

# held layers
# A net with wiring above Metal4 keeps it only if no pin joins or leaves it, since the
# routing session holds every other net as it is and routes the changed ones on Metal2 to
# Metal4 (u_core/net11596 of clip-16 lost its Via4 and Metal5 piece so). A dead gate's
# input that stays on such a net is listed, and stops nothing unless another pin moves.
set rerouted {}
dict for {name high} $changed {
  if {$high} {
    lappend rerouted $name
  }
}
set high_nets [lsort -unique [concat [dict keys $held_pins] $rerouted]]
foreach name $high_nets {
  set entries {}
  if {[dict exists $held_pins $name]} {
    set entries [dict get $held_pins $name]
  }
  if {$name in $rerouted} {
    foreach move [dict get $moves $name] {
      lassign $move pin outcome
      if {[dict exists $notes $pin]} {
        append outcome ", [dict get $notes $pin]"
      }
      lappend entries [list $pin $outcome]
    }
  }
  foreach entry $entries {
    lassign $entry pin outcome
    set line "above Metal4: [expr {$name in $rerouted ? "rerouted" : "held"}] $name, pin $pin $outcome"
    puts $report $line
    puts $line
  }
}
set line "above Metal4: [llength $high_nets] nets with pins of the change, [llength $rerouted] of them rerouted"
puts $report $line
puts $line
close $report
if {[llength $rerouted] > 0} {
  error "the change moves pins on nets with wiring above Metal4, which would be routed again on\
    Metal2 to Metal4 against the frozen layers: [join $rerouted {, }]\
    (every such pin is listed in $build_dir/reports/trig_spares.rpt)"
}

# the changed nets lose their wires, and the rest is written for the routing session
set names {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
}
set file [open $build_dir/changed_nets.txt w]
puts $file [join [lsort $names] \n]
close $file
puts "spare gates used: [llength $cells], registers: [llength $registers], dead gates tied: $dead"
puts "nets changed: [llength $names]"
write_def $build_dir/edited.def
write_db $build_dir/edited.odb
