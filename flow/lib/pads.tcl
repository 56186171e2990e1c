# the pad whose pad pin carries a port's net
proc pad_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the die edge nearest to an instance
proc pad_side {inst} {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side ""
  foreach {edge distance} [list \
      west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] {
    if {$side eq "" || $distance < $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  return $side
}

# The gates in front of the DAC pads and the nets around them stay as built, so that every
# data pin and the forwarded clock keep one structure from the launch registers on. Repair
# would otherwise size or delay one side against the other. The window is judged at
# sign-off, one corner a session, so repair also passes over the DAC pins.
proc dac_port_objects {} {
  set pad_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {dac_d\[*\]} [$bterm getName]] || [$bterm getName] eq "dac_clk"} {
      lappend pad_pins [get_pins "[[pad_of_port [$bterm getName]] getName]/c2p"]
    }
  }
  set pad_nets [get_nets -of_objects $pad_pins]
  set gates [get_cells -of_objects [get_pins -of_objects $pad_nets -filter "direction == output"]]
  return [list $gates [get_nets -of_objects [get_pins -of_objects $gates]]]
}

proc hold_dac_port {} {
  lassign [dac_port_objects] gates nets
  set_dont_touch $gates
  set_dont_touch $nets
  set_false_path -to [get_ports {dac_d[*]}]
  puts "[llength $gates] DAC pad gates held"
}

# the marks are stored with the database, and scan stitching must still reach these nets
proc release_dac_port {} {
  lassign [dac_port_objects] gates nets
  unset_dont_touch $gates
  unset_dont_touch $nets
}
