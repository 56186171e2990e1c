# the database keeps brackets in names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# scan registers of the names given, nearest to inst first
proc registers_by_distance {inst names} {
  lassign [cell_center $inst] x y
  set by_distance {}
  foreach name $names {
    set other [[ord::get_db_block] findInst [db_name $name]]
    if {$other eq "NULL" || ![string match sg13g2_sdf* [[$other getMaster] getName]]} {
      continue
    }
    lassign [cell_center $other] ox oy
    lappend by_distance [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  return [lsort -integer -index 0 $by_distance]
}
