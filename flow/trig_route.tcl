source flow/setup.tcl
source flow/lib/load.tcl

# A scratch session from the DEF of the edited database: every net that keeps its pins is
# made special, with its shapes as special wires, so that the router keeps off them and
# moves none of them. Only the changed nets are routed, on Metal2 to Metal4, and their
# wiring is spliced back into the DEF afterwards.
read_physical
read_def $build_dir/edited.def
set block [ord::get_db_block]

set changed {}
set file [open $build_dir/changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# held nets
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "[$net getName] has a via that is not the technology's"
        }
        set point [$path_shape cget -point]
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes"

# changed nets
set_routing_layers -signal Metal2-Metal4
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion_trig.rpt
detailed_route -output_drc $build_dir/reports/trig_drc.rpt -verbose 1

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
