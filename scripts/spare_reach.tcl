source flow/setup.tcl
source flow/lib/load.tcl

read_physical
read_db $::env(DB)
set block [ord::get_db_block]

# spares by master, and every core register that is not a spare
set spares {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* $master]} {
    dict lappend spares $master $point
  } elseif {[string match sg13g2_sdf* $master]} {
    lappend registers [list [$inst getName] $point]
  }
}
if {[dict size $spares] == 0 || [llength $registers] == 0} {
  puts "FAIL spare_reach: no spares or no registers in $::env(DB)"
  exit 1
}

# farthest register from its nearest spare of each type, in Manhattan distance
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0}]
set worst_all 0
foreach master [lsort [dict keys $spares]] {
  set points [dict get $spares $master]
  set worst 0
  set worst_name ""
  foreach register $registers {
    lassign [lindex $register 1] x y
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [lindex $register 0]
    }
  }
  set worst_all [expr {max($worst_all, $worst)}]
  puts [format "%-22s %3d spares, farthest register %.1f um (%s)" $master [llength $points] \
    [ord::dbu_to_microns $worst] $worst_name]
}
if {$limit > 0 && [ord::dbu_to_microns $worst_all] > $limit} {
  puts [format "FAIL spare_reach: %.1f um against %.1f um" [ord::dbu_to_microns $worst_all] $limit]
  exit 1
}
puts [format "PASS spare_reach: farthest %.1f um over [llength $registers] registers" [ord::dbu_to_microns $worst_all]]
