set check_name clock_insertion
source scripts/timing_session.tcl

set insertion_limit 3.5
set core_skew_limit 0.6
set adc_skew_limit 0.5
set group_offset_limit 0.3
set west_group {u_core/u_adc_if/* u_core/u_in_fifo/* u_core/u_adc_overflow_sync/* u_core/u_adc_reset/* u_core/u_adc_base_reset/*}
set east_group {u_core/u_out_fifo/* u_core/u_dac_underflow_sync/* u_core/u_dac_if/* u_core/u_dac_reset/* u_core/u_dac_base_reset/*}

proc group_of {name} {
  foreach group {west east} {
    foreach pattern [set ::${group}_group] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# corner session
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set parasitics [load_corner [database_path] $corner]

  # core_clk from the pad's core-side pin
  set source [late_arrivals [core_side_pin core_clk]]
  set register_latency {}
  set macro_latency {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set latency [sink_latency $source $pin core_clk]
    set inst [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macro_latency $latency [get_full_name $pin]
    } else {
      lappend register_latency $latency [get_full_name $pin]
    }
  }
  if {[llength $register_latency] == 0 || [llength $macro_latency] == 0} {
    fail_now "core_clk reaches [expr {[llength $register_latency] / 2}] registers and [expr {[llength $macro_latency] / 2}] SRAM clock pins"
  }
  set registers [lsort -real -stride 2 -index 0 $register_latency]
  set macros [lsort -real -stride 2 -index 0 $macro_latency]

  # adc_clk from its pin
  # Each capture and launch register acts on its own edge at the pin, and the input pad
  # passes a fall later than a rise, so the pad is part of every register's arrival.
  set source [late_arrivals [get_ports adc_clk]]
  set capture {}
  set capture_^ {}
  set capture_v {}
  foreach port [get_ports adc_d*] {
    foreach endpoint [get_fanout -from [core_side_pin [get_full_name $port]] -endpoints_only] {
      set latency [sink_latency $source [clock_pin_of [get_cells -of_objects $endpoint]] adc_clk]
      lappend capture $latency
      lappend capture_$::last_sink_edge $latency
    }
  }
  set launch {}
  set launch_^ {}
  set launch_v {}
  foreach port [get_ports {dac_d* dac_clk}] {
    foreach startpoint [get_fanin -to [core_side_pin [get_full_name $port]] -startpoints_only] {
      set latency [sink_latency $source $startpoint adc_clk]
      lappend launch $latency
      lappend launch_$::last_sink_edge $latency
    }
  }
  if {[llength $capture] != 24 || [llength $launch] != 30} {
    fail_now "found [llength $capture] capture and [llength $launch] launch registers, expected 24 and 30"
  }

  set west {}
  set east {}
  set unassigned {}
  foreach pin [all_registers -clock adc_clk -clock_pins] {
    set name [get_full_name $pin]
    set group [group_of $name]
    if {$group eq ""} {
      lappend unassigned $name
    } else {
      lappend $group [sink_latency $source $pin adc_clk]
    }
  }
  if {[llength $unassigned] > 0} {
    fail_now "adc_clk registers in neither group: [lrange $unassigned 0 4]"
  }

  write_result [list \
    parasitics $parasitics \
    registers [expr {[llength $registers] / 2}] macros [expr {[llength $macros] / 2}] \
    register_min [lrange $registers 0 1] register_max [lrange $registers end-1 end] \
    macro_min [lrange $macros 0 1] macro_max [lrange $macros end-1 end] \
    capture [stats $capture] launch [stats $launch] \
    capture_rise [stats ${capture_^}] capture_fall [stats ${capture_v}] \
    launch_rise [stats ${launch_^}] launch_fall [stats ${launch_v}] \
    west [concat [llength $west] [stats $west]] east [concat [llength $east] [stats $east]]]
  exit 0
}

# both corners, then the table
set database [database_path]
set results [run_corners [info script]]

set failures {}
proc judge {corner item value limit} {
  if {$value > $limit} {
    lappend ::failures [format "%s %s %.3f ns > %.1f" $corner $item $value $limit]
    return "FAIL"
  }
  return "ok"
}

puts "clock insertion and skew, $database, late arrivals in ns"
set row "%-6s %-46s %9s %7s  %s"
puts [format $row corner item value limit verdict]
set summary {}
dict for {corner text} $results {
  set result $text
  puts [format "%-6s parasitics: %s" $corner [dict get $result parasitics]]
  lassign [dict get $result register_min] register_low low_pin
  lassign [dict get $result register_max] register_high high_pin
  lassign [dict get $result macro_min] macro_low macro_low_pin
  lassign [dict get $result macro_max] macro_high macro_high_pin
  set insertion [expr {max($register_high, $macro_high)}]
  set skew [expr {$register_high - $register_low}]
  lassign [dict get $result capture] capture_low capture_high
  lassign [dict get $result launch] launch_low launch_high
  lassign [dict get $result west] west_count west_low west_high west_mean
  lassign [dict get $result east] east_count east_low east_high east_mean
  set offset [expr {abs($west_mean - $east_mean)}]

  puts [format $row $corner "core_clk registers ([dict get $result registers]), earliest" [format %.3f $register_low] "" $low_pin]
  puts [format $row $corner "core_clk registers, latest" [format %.3f $register_high] "" $high_pin]
  puts [format $row $corner "core_clk SRAM clock pins ([dict get $result macros]), earliest" [format %.3f $macro_low] "" $macro_low_pin]
  puts [format $row $corner "core_clk SRAM clock pins, latest" [format %.3f $macro_high] "" $macro_high_pin]
  puts [format $row $corner "core_clk insertion, pad p2c to any sink" [format %.3f $insertion] $insertion_limit [judge $corner "core_clk insertion" $insertion $insertion_limit]]
  puts [format $row $corner "core_clk skew over the registers" [format %.3f $skew] $core_skew_limit [judge $corner "core_clk skew" $skew $core_skew_limit]]
  puts [format $row $corner "adc_clk capture registers, [format %.3f $capture_low] to [format %.3f $capture_high]" \
    [format %.3f [expr {$capture_high - $capture_low}]] $adc_skew_limit \
    [judge $corner "adc_clk capture skew" [expr {$capture_high - $capture_low}] $adc_skew_limit]]
  puts [format $row $corner "adc_clk DAC launch registers, [format %.3f $launch_low] to [format %.3f $launch_high]" \
    [format %.3f [expr {$launch_high - $launch_low}]] $adc_skew_limit \
    [judge $corner "adc_clk launch skew" [expr {$launch_high - $launch_low}] $adc_skew_limit]]
  foreach item {capture_rise capture_fall launch_rise launch_fall} {
    lassign [dict get $result $item] low high
    puts [format $row $corner "  [string map {_ {, }} $item] edge registers" [format %.3f [expr {$high - $low}]] "" \
      [format "%.3f to %.3f" $low $high]]
  }
  puts [format $row $corner "adc_clk west group ($west_count), mean" [format %.3f $west_mean] "" [format "%.3f to %.3f" $west_low $west_high]]
  puts [format $row $corner "adc_clk east group ($east_count), mean" [format %.3f $east_mean] "" [format "%.3f to %.3f" $east_low $east_high]]
  puts [format $row $corner "adc_clk west mean against east mean" [format %.3f $offset] $group_offset_limit [judge $corner "adc_clk group offset" $offset $group_offset_limit]]
  lappend summary [format "%s insertion %.3f skew %.3f capture %.3f launch %.3f groups %.3f" $corner $insertion $skew \
    [expr {$capture_high - $capture_low}] [expr {$launch_high - $launch_low}] $offset]
}

if {[llength $failures] > 0} {
  puts "FAIL clock_insertion: [join $failures {; }]"
  exit 1
}
puts "PASS clock_insertion: [join $summary {; }]"
