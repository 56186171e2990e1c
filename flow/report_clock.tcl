source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl
source flow/lib/scan.tcl

# one corner a session, as sign-off reads clocks
set corner $::env(CORNER)
read_physical
read_corner_libraries $corner
read_db $build_dir/$::env(STAGE).odb
setup_layers_and_rc
set ::clock_tree_built 1
read_mode_constraints func
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# nominal delays: insertion and skew are figures of the tree, not of the derated checks
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc pin_arrival {name edge} {
  set pin [get_pins $name]
  return [get_property $pin arrival_max_$edge]
}

# clock arrival at each pad's core pin
foreach port {core_clk adc_clk spi_sck} {
  set pad [pad_of_port $port]
  set root($port) [pin_arrival "[$pad getName]/p2c" rise]
  set period($port) [get_property [get_clocks $port] period]
}

# insertion of every register and SRAM clock pin from its pad's core pin
set sinks {}
foreach inst [scan_flops] {
  lassign [clock_source $inst] clock inverted
  set arrival [pin_arrival "[$inst getName]/CLK" rise]
  if {$inverted} {
    set arrival [expr {$arrival - $period($clock) / 2}]
  }
  set group $clock
  if {$clock eq "adc_clk"} {
    set group [expr {[lindex [$inst getLocation] 0] < $centre_x ? "adc_clk_west" : "adc_clk_east"}]
  }
  lappend sinks [list $group [$inst getName] [expr {$arrival - $root($clock)}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set arrival [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]" rise]
      lappend sinks [list core_clk_sram [$inst getName] [expr {$arrival - $root(core_clk)}]]
    }
  }
}

# capture and launch registers at the converter pads, through the buffers and hold delay
# cells that the tree stage puts on the ADC inputs
proc pad_registers {pattern} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set pad [pad_of_port [$bterm getName]]
    foreach pin {p2c c2p} {
      set iterm [$pad findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set queue [list [$iterm getNet]]
      set seen {}
      while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
          continue
        }
        lappend seen [$net getName]
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_sdf* $master]} {
            if {($pin eq "p2c" && [$other isInputSignal]) || ($pin eq "c2p" && [$other isOutputSignal])} {
              lappend registers [$inst getName]
            }
          } elseif {$pin eq "p2c" && [$other isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend queue [[$inst findITerm X] getNet]
          } elseif {$pin eq "c2p" && [$other isOutputSignal] && ![$inst isPad]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal]} {
                lappend queue [$input getNet]
              }
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}
set capture [pad_registers adc_d*]
set launch [pad_registers dac*]
foreach sink $sinks {
  if {[lindex $sink 1] in $capture} {
    lappend sinks [list adc_capture {*}[lrange $sink 1 end]]
  }
  if {[lindex $sink 1] in $launch} {
    lappend sinks [list dac_launch {*}[lrange $sink 1 end]]
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-14s %-16s %6s %8s %8s %8s %8s" stage/corner group sinks min max skew mean]
foreach group {core_clk core_clk_sram adc_clk_west adc_clk_east adc_capture dac_launch spi_sck} {
  set values {}
  foreach sink $sinks {
    if {[lindex $sink 0] eq $group} {
      lappend values [lindex $sink 2]
    }
  }
  if {[llength $values] == 0} {
    error "no clock sinks in group $group"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean($group) [expr {$sum / [llength $values]}]
  set line [format "%-14s %-16s %6d %8.3f %8.3f %8.3f %8.3f" "$::env(STAGE)/$corner" $group [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $mean($group)]
  puts $report $line
  puts $line
}
set line [format "%-14s adc_clk east mean minus west mean %.3f" "$::env(STAGE)/$corner" [expr {$mean(adc_clk_east) - $mean(adc_clk_west)}]]
puts $report $line
puts $line
close $report
