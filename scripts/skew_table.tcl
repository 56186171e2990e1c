set check_name skew_table
source scripts/timing_session.tcl

set lane_limit 0.4
set table_file $check_dir/skew_table.txt

# dac_clk is adc_clk inverted: data launched on an adc_clk edge is read against the
# dac_clk edge that the same adc_clk edge makes
set dac_edge_of {^ v v ^}

# corner session
if {[info exists ::env(CORNER)]} {
  set parasitics [load_corner [database_path] $::env(CORNER)]
  set adc_clock [late_arrivals [get_ports adc_clk]]

  # ADC lanes: pad to capture register, data and clock
  set adc_rows {}
  for {set bit 0} {$bit < 12} {incr bit} {
    set port [get_ports "adc_d\[$bit\]"]
    set port_arrivals [late_arrivals $port]
    set endpoints [get_fanout -from [core_side_pin [get_full_name $port]] -endpoints_only]
    if {[llength $endpoints] != 2} {
      fail_now "adc_d\[$bit\] reaches [llength $endpoints] capture registers, expected 2"
    }
    foreach endpoint $endpoints {
      set data ""
      dict for {key arrival} [late_arrivals $endpoint] {
        if {[lindex $key 0] ne "adc_clk" || ![dict exists $port_arrivals $key]} {
          continue
        }
        set delay [expr {$arrival - [dict get $port_arrivals $key]}]
        if {$data eq "" || $delay > $data} {
          set data $delay
        }
      }
      if {$data eq ""} {
        fail_now "no adc_d\[$bit\] arrival at [get_full_name $endpoint]"
      }
      set clock [sink_latency $adc_clock [clock_pin_of [get_cells -of_objects $endpoint]] adc_clk]
      lappend adc_rows [list "adc_d\[$bit\]" $::last_sink_edge $data $clock]
    }
  }

  # forwarded clock, adc_clk pad to dac_clk pad at each dac_clk edge
  set dac_clock [late_arrivals [get_ports dac_clk]]
  set waveform [sta::Clock_waveform [get_clocks dac_clk]]
  if {[llength $waveform] != 2} {
    fail_now "dac_clk has no waveform"
  }
  set forwarded {}
  foreach {edge transition time} [list ^ r [lindex $waveform 0] v f [lindex $waveform 1]] {
    if {![dict exists $dac_clock "dac_clk $edge $transition"]} {
      fail_now "no dac_clk arrival at its port"
    }
    dict set forwarded $edge [expr {[dict get $dac_clock "dac_clk $edge $transition"] - $time * 1e9}]
  }
  set dac_rows {}
  foreach startpoint [get_fanin -to [core_side_pin dac_clk] -startpoints_only] {
    set latency [sink_latency $adc_clock $startpoint adc_clk]
    set dac_edge [dict get $dac_edge_of $::last_sink_edge]
    set delay [dict get $forwarded $dac_edge]
    lappend dac_rows [list dac_clk $::last_sink_edge $latency [expr {$delay - $latency}] $delay $delay $delay]
  }
  if {[llength $dac_rows] != 2} {
    fail_now "dac_clk is launched by [llength $dac_rows] registers, expected 2"
  }

  # DAC lanes: launch register clock pin to pad, and the pad against dac_clk
  for {set bit 0} {$bit < 14} {incr bit} {
    set port [get_ports "dac_d\[$bit\]"]
    set port_arrivals [late_arrivals $port]
    set startpoints [get_fanin -to [core_side_pin [get_full_name $port]] -startpoints_only]
    if {[llength $startpoints] != 2} {
      fail_now "dac_d\[$bit\] is launched by [llength $startpoints] registers, expected 2"
    }
    foreach startpoint $startpoints {
      set latency [sink_latency $adc_clock $startpoint adc_clk]
      set edge $::last_sink_edge
      set source_transition [expr {$edge eq "^" ? "r" : "f"}]
      set pin {}
      foreach transition {r f} {
        if {![dict exists $port_arrivals "adc_clk $edge $transition"]} {
          fail_now "no adc_clk $edge arrival at dac_d\[$bit\]"
        }
        lappend pin [expr {[dict get $port_arrivals "adc_clk $edge $transition"] \
          - [dict get $adc_clock "adc_clk $edge $source_transition"]}]
      }
      set clock_to_pin [expr {max([lindex $pin 0], [lindex $pin 1]) - $latency}]
      lappend dac_rows [list "dac_d\[$bit\]" $edge $latency $clock_to_pin {*}$pin \
        [dict get $forwarded [dict get $dac_edge_of $edge]]]
    }
  }

  write_result [list parasitics $parasitics adc $adc_rows dac $dac_rows]
  exit 0
}

# both corners, then the table
set database [database_path]
set results [run_corners [info script]]
set corner_names [dict keys $results]

set lines {}
lappend lines "Skew table of the converter ports, $database"
lappend lines "Late arrivals in ns, func mode, one session per corner."
dict for {corner result} $results {
  lappend lines "$corner parasitics: [dict get $result parasitics]"
}
lappend lines ""

# ADC lanes
lappend lines "ADC lanes: data delay from the adc_d pad to the capture register, clock delay from"
lappend lines "the adc_clk pad to its clock pin, offset = data - clock"
set header [format "%-10s %-5s" lane edge]
foreach corner $corner_names {
  append header [format " | %-6s %7s %7s %7s" $corner data clock offset]
}
lappend lines $header
set spreads {}
set clocks {}
set failures {}
set adc_count [llength [dict get [dict get $results [lindex $corner_names 0]] adc]]
for {set row 0} {$row < $adc_count} {incr row} {
  set line ""
  foreach corner $corner_names {
    lassign [lindex [dict get [dict get $results $corner] adc] $row] lane edge data clock
    if {$line eq ""} {
      set line [format "%-10s %-5s" $lane [expr {$edge eq "^" ? "rise" : "fall"}]]
    }
    set offset [expr {$data - $clock}]
    append line [format " | %-6s %7.3f %7.3f %7.3f" "" $data $clock $offset]
    dict lappend spreads "$corner $edge" $offset
    dict lappend clocks "$corner $edge" $clock
  }
  lappend lines $line
}
foreach edge {^ v} {
  set line [format "%-16s" "spread, [expr {$edge eq "^" ? "rise" : "fall"}]"]
  foreach corner $corner_names {
    lassign [stats [dict get $spreads "$corner $edge"]] low high
    set spread [expr {$high - $low}]
    append line [format " | %-6s %23.3f" "" $spread]
    if {$spread > $lane_limit} {
      lappend failures [format "%s %s-edge lanes spread %.3f ns > %.1f" $corner \
        [expr {$edge eq "^" ? "rise" : "fall"}] $spread $lane_limit]
    }
    lappend figures [format "%s %s %.3f" $corner [expr {$edge eq "^" ? "rise" : "fall"}] $spread]
  }
  lappend lines $line
}
foreach edge {^ v} {
  set line [format "%-16s" "adc_clk in, [expr {$edge eq "^" ? "rise" : "fall"}]"]
  foreach corner $corner_names {
    lassign [stats [dict get $clocks "$corner $edge"]] low high
    append line [format " | %-6s %7.3f to %.3f" "" $low $high]
  }
  lappend lines $line
}
lappend lines "limit: $lane_limit ns between any two lanes on one edge at each corner"
lappend lines ""

# DAC lanes
lappend lines "DAC lanes: launch register clock pin to the pad (clock-to-pin), adc_clk pad to the"
lappend lines "dac_d pad (pin, rise and fall), adc_clk pad to the dac_clk pad on the matching edge,"
lappend lines "and the pin against dac_clk (offset, rise and fall). Edge is the adc_clk launch edge."
set header [format "%-10s %-5s" lane edge]
foreach corner $corner_names {
  append header [format " | %-6s %7s %7s %7s %7s %7s %8s %8s" $corner latency c2pin pin_r pin_f dac_clk offset_r offset_f]
}
lappend lines $header
set offsets {}
set dac_count [llength [dict get [dict get $results [lindex $corner_names 0]] dac]]
for {set row 0} {$row < $dac_count} {incr row} {
  set line ""
  foreach corner $corner_names {
    lassign [lindex [dict get [dict get $results $corner] dac] $row] lane edge latency clock_to_pin pin_rise pin_fall forwarded
    if {$line eq ""} {
      set line [format "%-10s %-5s" $lane [expr {$edge eq "^" ? "rise" : "fall"}]]
    }
    append line [format " | %-6s %7.3f %7.3f %7.3f %7.3f %7.3f" "" $latency $clock_to_pin $pin_rise $pin_fall $forwarded]
    if {$lane eq "dac_clk"} {
      append line [format " %8s %8s" - -]
    } else {
      set offset_rise [expr {$pin_rise - $forwarded}]
      set offset_fall [expr {$pin_fall - $forwarded}]
      append line [format " %8.3f %8.3f" $offset_rise $offset_fall]
      dict lappend offsets $corner $offset_rise $offset_fall
    }
  }
  lappend lines $line
}
set line [format "%-16s" "dac_d spread"]
foreach corner $corner_names {
  lassign [stats [dict get $offsets $corner]] low high
  append line [format " | %-6s %7.3f to %.3f, spread %.3f" "" $low $high [expr {$high - $low}]]
  lappend figures [format "%s dac_d %.3f to %.3f" $corner $low $high]
}
lappend lines $line
lappend lines "The dac_d window against dac_clk is timed by sign-off (dac_d port budget), not judged here."

set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "table written to $table_file"

# reStructuredText document, when RST names one
# A simple table's header may take two lines, the second one continuing the first, so
# that corner and quantity stack above each column.
proc rst_table {caption rows} {
  set widths {}
  foreach row $rows {
    for {set column 0} {$column < [llength $row]} {incr column} {
      foreach part [split [lindex $row $column] \n] {
        if {$column == [llength $widths]} {
          lappend widths 0
        }
        lset widths $column [expr {max([lindex $widths $column], [string length $part])}]
      }
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule "   [join $rule {  }]"
  set text [list ".. table:: $caption" "" $rule]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set height 1
    foreach cell $row {
      set height [expr {max($height, [llength [split $cell \n]])}]
    }
    for {set part 0} {$part < $height} {incr part} {
      set line "  "
      foreach cell $row width $widths {
        append line [format " %-*s " $width [lindex [split $cell \n] $part]]
      }
      lappend text [string trimright $line]
    }
    if {$index == 0 || $index == [llength $rows] - 1} {
      lappend text $rule
    }
  }
  return [concat $text [list ""]]
}

if {[info exists ::env(RST)] && $::env(RST) ne ""} {
  set edge_names {^ rise v fall}
  set run_name [expr {[info exists ::env(RUN_NAME)] && $::env(RUN_NAME) ne "" ? ", run $::env(RUN_NAME)," : ""}]
  if {[catch {exec git rev-parse --short HEAD} commit]} {
    fail_now "no git commit for the document: $commit"
  }
  if {[catch {exec git diff --quiet HEAD -- scripts/skew_table.tcl scripts/timing_session.tcl constraints flow/setup.tcl flow/lib/load.tcl}]} {
    append commit " with local changes to its scripts"
  }
  set corner_text {}
  foreach {name cells pads srams} $::corners {
    lappend corner_text "$name (``$cells``)"
  }
  set scales {}
  set sources {}
  foreach corner $corner_names {
    set source [dict get [dict get $results $corner] parasitics]
    if {[regexp {^extracted, capacitance x(\S+)$} $source -> scale]} {
      lappend scales "$scale at $corner"
    } else {
      lappend sources "$source at $corner"
    }
  }
  if {[llength $sources] == 0} {
    set parasitics "extracted from its routing, capacitance scaled by [join $scales { and }] at nominal resistance"
  } else {
    set parasitics [join [concat $sources $scales] { and }]
  }

  set text {}
  set title [expr {[info exists ::env(TITLE)] && $::env(TITLE) ne "" ? $::env(TITLE) : "Ramie skew table"}]
  lappend text $title [string repeat = [string length $title]] ""
  lappend text \
    "The converter ports of Ramie are source-synchronous. The ADC sends adc_clk with its" \
    "twelve data bits, and the chip returns dac_clk with its fourteen DAC data bits. This" \
    "table gives, for every lane and for both clocks, the delays that set the timing at the" \
    "pins, at the slow and fast corners." ""
  lappend text \
    "Generated by ``scripts/skew_table.tcl`` at commit $commit" \
    "from ``$database``$run_name with parasitics" \
    "$parasitics." \
    "``make $::env(RST)`` writes it again from the build's final database." ""
  lappend text \
    "Every figure is a late arrival in ns in the functional mode, with the 5% late derate of" \
    "the constraints. Each corner has an OpenROAD session of its own:" \
    "[join $corner_text { and }]." \
    "A delay runs from a pin of the chip, on the clock edge that reaches the sink, to the sink" \
    "on its active edge. The limits are the specification's." ""

  # summary
  set rows [list [list figure "slow\nns" "fast\nns" "limit\nns"]]
  foreach edge {^ v} {
    set row [list "ADC lane offset spread, [dict get {^ rising v falling} $edge] edge"]
    foreach corner $corner_names {
      lassign [stats [dict get $spreads "$corner $edge"]] low high
      lappend row [format %.3f [expr {$high - $low}]]
    }
    lappend rows [concat $row $lane_limit]
  }
  set row_capture [list "adc_clk skew, 24 capture registers"]
  set row_launch [list "adc_clk skew, 30 DAC launch registers"]
  set row_rise [list "dac_clk rising edge, from the adc_clk pin"]
  set row_fall [list "dac_clk falling edge, from the adc_clk pin"]
  set row_window [list "DAC offsets, dac_d against dac_clk"]
  foreach corner $corner_names {
    set result [dict get $results $corner]
    lassign [stats [lmap row [dict get $result adc] {lindex $row 3}]] low high
    lappend row_capture [format %.3f [expr {$high - $low}]]
    lassign [stats [lmap row [dict get $result dac] {lindex $row 2}]] low high
    lappend row_launch [format %.3f [expr {$high - $low}]]
    foreach row [dict get $result dac] {
      lassign $row lane edge latency clock_to_pin pin_rise pin_fall forwarded
      if {$lane eq "dac_clk" && $edge eq "v"} {
        lappend row_rise [format %.3f $forwarded]
      } elseif {$lane eq "dac_clk"} {
        lappend row_fall [format %.3f $forwarded]
      }
    }
    lassign [stats [dict get $offsets $corner]] low high
    lappend row_window [format "%+.3f to %+.3f" $low $high]
  }
  lappend rows [concat $row_capture 0.5] [concat $row_launch 0.5] $row_rise $row_fall \
    [concat $row_window {{-0.95 to +0.25}}]
  lappend text "Summary" "-------" ""
  lappend text {*}[rst_table "Converter ports" $rows]
  lappend text \
    "The DAC window is the data sheet's 1.0 ns before and after each dac_clk edge, less 0.05 ns" \
    "of hold and 0.75 ns of setup uncertainty. The dac_clk edges carry no limit of their own." ""

  # ADC lanes
  lappend text "ADC lanes" "---------" ""
  lappend text \
    "Each adc_d pin has a rising-edge register for I and a falling-edge register for Q. The" \
    "data delay runs from the pin to the register's D input (the slower transition), and the" \
    "clock delay from the adc_clk pin to its clock pin. The offset is data minus clock, and" \
    "the offsets of the twelve lanes on one edge must lie within 0.4 ns of each other at each" \
    "corner." ""
  set header [list lane edge]
  foreach corner $corner_names {
    lappend header "$corner\ndata" "$corner\nclock" "$corner\noffset"
  }
  set rows [list $header]
  set adc_count [llength [dict get [dict get $results [lindex $corner_names 0]] adc]]
  for {set index 0} {$index < $adc_count} {incr index} {
    set row {}
    foreach corner $corner_names {
      lassign [lindex [dict get [dict get $results $corner] adc] $index] lane edge data clock
      if {$row eq ""} {
        set row [list $lane [dict get $edge_names $edge]]
      }
      lappend row [format %.3f $data] [format %.3f $clock] [format %+.3f [expr {$data - $clock}]]
    }
    lappend rows $row
  }
  foreach edge {^ v} {
    set row [list spread [dict get $edge_names $edge]]
    foreach corner $corner_names {
      lassign [stats [dict get $spreads "$corner $edge"]] low high
      lappend row "" "" [format %.3f [expr {$high - $low}]]
    }
    lappend rows $row
  }
  set row [list limit ""]
  foreach corner $corner_names {
    lappend row "" "" $lane_limit
  }
  lappend rows $row
  lappend text {*}[rst_table "ADC lanes, delays in ns" $rows]

  # DAC lanes
  lappend text "DAC lanes" "---------" ""
  lappend text \
    "Each dac_d pin is the exclusive OR of a rising-edge and a falling-edge register of" \
    "adc_clk, and dac_clk leaves through the same structure. The rising dac_clk edge comes" \
    "from the falling adc_clk edge, and the data launched on that edge is read against it." \
    "A row gives the launch register's clock delay from the adc_clk pin, its clock-to-pin" \
    "delay, the delay from the adc_clk pin to the dac_d pin for a rising and a falling" \
    "transition, the delay to the dac_clk pin on the matching edge, and the offset of each" \
    "transition against that edge (pin minus dac_clk)." ""
  lappend text \
    "Both arrivals of an offset are late arrivals, so the offsets show where each pin lies in" \
    "the window. Sign-off times the window as a port budget with early and late arrivals," \
    "which leaves less margin than the offsets show." ""
  foreach corner $corner_names {
    set rows [list [list pin "dac_clk\nedge" "register\nclock" "clock\nto pin" "pin\nrise" "pin\nfall" \
      "dac_clk\npin" "offset\nrise" "offset\nfall"]]
    foreach row [dict get [dict get $results $corner] dac] {
      lassign $row lane edge latency clock_to_pin pin_rise pin_fall forwarded
      set dac_edge [dict get $edge_names [dict get $dac_edge_of $edge]]
      if {$lane eq "dac_clk"} {
        lappend rows [list $lane $dac_edge [format %.3f $latency] [format %.3f $clock_to_pin] "" "" \
          [format %.3f $forwarded] "" ""]
      } else {
        lappend rows [list $lane $dac_edge [format %.3f $latency] [format %.3f $clock_to_pin] \
          [format %.3f $pin_rise] [format %.3f $pin_fall] [format %.3f $forwarded] \
          [format %+.3f [expr {$pin_rise - $forwarded}]] [format %+.3f [expr {$pin_fall - $forwarded}]]]
      }
    }
    set range [list range "" "" "" "" "" ""]
    foreach column {7 8} {
      set values {}
      foreach row [lrange $rows 1 end] {
        if {[lindex $row $column] ne ""} {
          lappend values [lindex $row $column]
        }
      }
      lassign [stats $values] low high
      lappend range [format "%+.3f to %+.3f" $low $high]
    }
    lappend rows $range [list limit "" "" "" "" "" "" "-0.95 to +0.25" "-0.95 to +0.25"]
    lappend text {*}[rst_table "DAC lanes at the $corner corner, delays in ns" $rows]
  }

  set channel [open $::env(RST) w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts "document written to $::env(RST)"
}

if {[llength $failures] > 0} {
  puts "FAIL skew_table: [join $failures {; }]"
  exit 1
}
puts "PASS skew_table: ADC lane spread [join $figures {; }]"
