source flow/setup.tcl
source flow/lib/load.tcl

# A scratch session from the DEF of the edited database. Every unchanged net is made special,
# with its shapes as special wires, so that the router keeps off it and moves none of it,
# and only the changed nets are routed, on Metal2 to Metal4. Holding every unchanged net
# left 9 to 14 Metal2 spacing and short violations beside the spare modules after 37
# iterations (first trial on clip-15), since held wires took every access point of some
# spare pins. So a held net that such a violation names, and that has no wiring above
# Metal4 and no non-default rule, is let go: it is listed in freed_nets.txt and the session
# runs again with it routed as a changed net. A second routing in one session stopped
# with DRT-0218 on the nets let go.
if {![info exists ::env(ROUTE_SESSION)]} {
  file delete -force $build_dir/routed.def $build_dir/freed_nets.txt
  for {set session 1} {$session <= 4} {incr session} {
    exec env ROUTE_SESSION=$session openroad -no_init -no_splash -threads $threads -exit [info script] \
      > $build_dir/logs/trig_route_$session.log 2>@ stderr
    set file [open $build_dir/logs/trig_route_$session.log]
    foreach line [split [read $file] \n] {
      if {[string match "held nets*" $line] || [string match "antenna*" $line]} {
        puts "session $session: $line"
      }
    }
    close $file
    if {[file exists $build_dir/routed.def]} {
      exit
    }
  }
  error "held nets are still let go after four sessions"
}

read_physical
read_def $build_dir/edited.def
set block [ord::get_db_block]

set changed {}
foreach list {changed_nets freed_nets} {
  if {![file exists $build_dir/$list.txt]} {
    continue
  }
  set file [open $build_dir/$list.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $file
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the wires' patches (RECT), which the path iterator leaves out
set patches {}
set file [open $build_dir/edited.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current $name
  }
  if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
      -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $current [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $file

# held nets
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
proc shape_level {shape} {
  if {[$shape isVia]} {
    return [[[$shape getTechVia] getTopLayer] getRoutingLevel]
  }
  return [[$shape getTechLayer] getRoutingLevel]
}
set held 0
set high_nets {}
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set high [expr {[$net getNonDefaultRule] ne "NULL"}]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] && [$shape getTechVia] eq "NULL"} {
        error "[$net getName] has a via that is not the technology's"
      }
      if {[shape_level $shape] > $top_level} {
        set high 1
      }
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire [$shape getTechVia] [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }
  if {$high} {
    dict set high_nets [$net getName] 1
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes, [dict size $high_nets] of them above Metal4 or on a non-default rule"

# held nets that a violation names, with no wiring above Metal4
proc held_violators {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [dict exists $::high_nets $name] || $name in $names} {
      continue
    }
    lappend names $name
  }
  return $names
}

# changed nets
set_routing_layers -signal Metal2-Metal4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion_trig.rpt
detailed_route -output_drc $build_dir/reports/trig_drc.rpt -verbose 1 -droute_end_iter 12
set names [held_violators $build_dir/reports/trig_drc.rpt]
if {[llength $names] > 0} {
  set file [open $build_dir/freed_nets.txt a]
  puts $file [join $names \n]
  close $file
  puts "held nets let go for the next session: $names"
  exit
}

# Antenna repair in metal alone: a violating net takes the nearest free spare diode and is
# routed again, since a new diode or a moved filler would change the base layers.
proc free_diode {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $::antenna_diode
        || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/trig_antennas_$round.rpt]
  if {$violations == 0} {
    break
  }
  set file [open $build_dir/reports/trig_antennas_$round.rpt]
  set text [read $file]
  close $file
  foreach name [lsort -unique [regexp -all -inline -line {^Net: (\S+)} $text]] {
    if {[string match Net:* $name]} {
      continue
    }
    set net [$block findNet $name]
    set diode [free_diode $net]
    if {$diode eq ""} {
      error "no free spare diode for $name"
    }
    [$diode findITerm A] connect $net
    odb::dbWire_destroy [$net getWire]
    puts "antenna round $round: [$diode getName] on $name"
  }
  detailed_route -output_drc $build_dir/reports/trig_drc.rpt -verbose 1
}
if {[check_antennas] > 0} {
  puts "antenna violations remain after three rounds"
}

write_def $build_dir/routed.def
