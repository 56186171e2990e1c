source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl

read_physical
load_design $::env(BASE_DB)
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

# every start cell and net as it is
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_wires {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_wires [$net getName] 1
  }
}
global_route -start_incremental

# edits
set new_insts {}
set touched_nets {}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {$name in {tie_hi tie_lo}} {
    error "a constant input needs a tie cell, which this ECO does not place"
  }
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  lappend ::touched_nets [$net getName]
  return $net
}

proc eco_cell {name master pins origin} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_net $net]
  }
  lappend ::new_insts $inst
  puts "add $master $name for $origin"
}

# A new register is the kit's scan register on the clock, reset and scan enable nets of the
# nearest register that shares its clock and reset in the patched netlist. It goes into the
# chain just ahead of that register, so that chain grows by one.
# A new register keeps its name from the patched netlist, and goes into the module
# hierarchy that the name gives, so that the timer finds it by that name. A level that the
# release lacks (u_output_clipped) gets a module of its own.
proc place_in_hierarchy {inst} {
  set block [ord::get_db_block]
  set module [$block getTopModule]
  set path ""
  foreach part [lrange [split [$inst getName] /] 0 end-1] {
    set path [expr {$path eq "" ? $part : "$path/$part"}]
    set child [$module findModInst $part]
    if {$child eq "NULL"} {
      set child [odb::dbModInst_create $module [odb::dbModule_create $block "eco_$path"] $part]
    }
    set module [$child getMaster]
  }
  $module addInst $inst
}

proc eco_register {name d_net q_net candidates} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $name]
  place_in_hierarchy $inst
  [$inst findITerm D] connect [eco_net $d_net]
  [$inst findITerm Q] connect [eco_net $q_net]
  dict set ::new_registers $name $candidates
  lappend ::new_insts $inst
  puts "add register $name"
}

proc eco_reconnect {name pin net_name} {
  set iterm [[[ord::get_db_block] findInst [db_name $name]] findITerm $pin]
  lappend ::touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  puts "reconnect $name/$pin to $net_name"
}

set new_registers {}
source $::env(EDITS)

# sizes that the check of an earlier round asked for
proc eco_resize {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "resize $name to $master"
  }
}
if {[info exists ::env(RESIZES)] && [file exists $::env(RESIZES)]} {
  source $::env(RESIZES)
}

# places: each new cell at the mean of the start cells on its nets, or of its placed new
# neighbours where it has none, so that a new gate on an existing path stays on that path;
# each new register beside the logic of its next state
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    set start_xs {}
    set start_ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[dict exists $new_registers [$inst getName]] && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        lassign [cell_center $neighbour] x y
        if {[dict exists $start_cells [$neighbour getName]]} {
          lappend start_xs $x
          lappend start_ys $y
        } elseif {[dict exists $placed [$neighbour getName]]} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $start_xs] > 0} {
      set xs $start_xs
      set ys $start_ys
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
}

# clock, reset and scan of the new registers
# The clock and reset pins join the net of the nearest register that shares them in the
# patched netlist, and the scan enable that of the nearest scan register, each on a net
# whose driver still has a load to spare under the kit's fanout limit of 8 (antenna diodes
# are not loads). The register goes into the chain
# just ahead of the nearest such register, so that chain grows by one.
set max_fanout 8
set leaf_reach 200.0
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return $loads
}
dict for {name candidates} $new_registers {
  set inst [$block findInst $name]
  lassign [cell_center $inst] x y
  set by_distance [registers_by_distance $inst $candidates]
  if {[llength $by_distance] == 0} {
    error "no scan register to take the clock of $name from"
  }
  # every scan register shares the scan enable
  set all_by_distance {}
  foreach other [$block getInsts] {
    if {[string match sg13g2_sdf* [[$other getMaster] getName]] && $other ne $inst} {
      lassign [cell_center $other] ox oy
      lappend all_by_distance [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
    }
  }
  set all_by_distance [lsort -integer -index 0 $all_by_distance]
  foreach pin {CLK RESET_B SCE} {
    set chosen ""
    foreach entry [expr {$pin eq "SCE" ? $all_by_distance : $by_distance}] {
      lassign $entry distance other
      if {$pin ne "CLK" && $distance > [ord::microns_to_dbu $leaf_reach]} {
        break
      }
      set net [[$other findITerm $pin] getNet]
      if {[net_loads $net] < $max_fanout} {
        set chosen $net
        set where [format "a leaf %.1f um away" [ord::dbu_to_microns $distance]]
        break
      }
    }
    # A reset or scan enable tree with no leaf to spare within 200 um is joined one level
    # up, at the input of the nearest leaf buffer.
    if {$chosen eq "" && $pin ne "CLK"} {
      set net [[[lindex $by_distance 0 1] findITerm $pin] getNet]
      while {$chosen eq ""} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
        if {[net_loads $net] < $max_fanout} {
          set chosen $net
          set where "one level up the tree"
        }
      }
    }
    if {$chosen eq ""} {
      error "no $pin net with a load to spare for $name"
    }
    [$inst findITerm $pin] connect $chosen
    lappend touched_nets [$chosen getName]
    puts [format "register %s takes %s from %s (%d loads), %s" $name $pin [$chosen getName] \
      [net_loads $chosen] $where]
  }
  lassign [lindex $by_distance 0] distance nearest
  set chain_net [[$nearest findITerm SCD] getNet]
  lappend touched_nets [$chain_net getName]
  [$nearest findITerm SCD] disconnect
  [$inst findITerm SCD] connect $chain_net
  [$nearest findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts [format "register %s precedes %s in its chain, %.1f um away" $name [$nearest getName] \
    [ord::dbu_to_microns $distance]]
}

# only new cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach inst $new_insts {
  lassign [cell_center $inst] x y
  puts [format "%s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
global_connect

# routes of the changed nets alone
# A net with a non-default rule (the core_clk trunk) is routed whole from its guide. Read
# back from the database and ripped up in part by the detailed router beside the ECO's new
# wires, core_clk_trunk_9_net lost a Metal3 piece and was left open together with
# core_clk_trunk_8_net (the ECO on route-10, and again on a second build of its commit,
# signoff --only routing).
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_clip.rpt
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend touched_nets [$net getName]
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[llength $touched_nets] nets to route: $touched_nets"
filler_placement $fill_cells
global_connect
detailed_route_with_antennas $build_dir/reports/clip_drc.rpt
check_antennas -report_file $build_dir/reports/clip_antennas.rpt

# wires that differ from the start
set rerouted 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && (![dict exists $start_wires [$net getName]] || [$net getName] in $touched_nets)} {
    incr rerouted
  }
}
puts "nets routed by the ECO: $rerouted"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    incr added
  }
}
puts "cells added: $added"

# Extraction rewrites the order of every wire in the database, and the detailed router
# cannot read some of the rewritten wires at SRAM and pad pins back (DRT-1010). The
# routed database is therefore written before any extraction, and checked in a session
# of its own.
write_db $build_dir/clip_route.odb
