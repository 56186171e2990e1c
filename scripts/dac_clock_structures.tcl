source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl
source flow/lib/clock.tcl
package require json

set stage $::env(STAGE)
set source_db $build_dir/$stage.odb
set work_dir $build_dir/dac_clock
file mkdir $work_dir

# dac_d against dac_clk after uncertainty, in ns
set window_low -0.95
set window_high 0.25

set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}
set clock_inverter sg13g2_inv_1
set chain_limit 10

proc fail_now {message} {
  puts "FAIL dac_clock_structures: $message"
  exit 1
}

proc write_result {text} {
  set channel [open $::env(RESULT) w]
  puts $channel $text
  close $channel
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# cells between the adc_clk tree and the DAC pads: the launch and clock registers with the
# inverters that clock them, and the gates and delay cells in front of each pad
proc dac_cells {} {
  set tree {}
  foreach net [tree_nets [[[pad_of_port adc_clk] findITerm p2c] getNet]] {
    dict set tree [$net getName] 1
  }
  set cells {}
  set pads {}
  set ports [list dac_clk]
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend ports "dac_d\[$bit\]"
  }
  foreach port $ports {
    set pad [pad_of_port $port]
    lappend pads [$pad getName]
    set queue [list [[$pad findITerm c2p] getNet]]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver [net_driver $net]
      if {$driver eq "" || [dict exists $tree [$net getName]]} {
        continue
      }
      set inst [$driver getInst]
      if {[lsearch -exact $cells [$inst getName]] >= 0} {
        continue
      }
      lappend cells [$inst getName]
      if {[is_register $inst]} {
        set clock_driver [net_driver [[$inst findITerm CLK] getNet]]
        if {$clock_driver ne "" && [string match sg13g2_inv_* [[[$clock_driver getInst] getMaster] getName]]} {
          lappend cells [[$clock_driver getInst] getName]
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  return [list [lsort -unique $cells] $pads]
}

# every dac_d check of a launch edge against the dac_clk edge that the same adc_clk edge
# makes, as {pin transition min_max target_edge slack crpr} in ns
proc dac_checks {} {
  set ports [get_ports {dac_d[*]}]
  set checks {}
  foreach transition {rise fall} {
    utl::redirectStringBegin
    report_checks -${transition}_to $ports -path_delay min_max -group_path_count 1000 \
      -endpoint_path_count 16 -format json
    set text [utl::redirectStringEnd]
    foreach check [dict get [json::json2dict $text] checks] {
      set source [dict get $check source_clock_edge]
      set target [dict get $check target_clock_edge]
      if {[dict get $check target_clock] ne "dac_clk" || $source eq $target} {
        continue
      }
      lappend checks [list [dict get $check endpoint] $transition [dict get $check path_type] $target \
        [expr {1e9 * [dict get $check slack]}] [expr {1e9 * [dict get $check crpr]}]]
    }
  }
  if {[llength $checks] == 0} {
    fail_now "no dac_d check against dac_clk"
  }
  return $checks
}

# data minus clock at the pins, from the slack against the window edge that each check
# reads, so that the removed common-path pessimism is counted as the checks count it
proc offset_of {check} {
  lassign $check pin transition min_max target slack
  if {$min_max eq "max"} {
    return [expr {$::window_high - $slack}]
  }
  return [expr {$::window_low + $slack}]
}

proc summary {checks} {
  set setup ""
  set hold ""
  set high ""
  set low ""
  foreach check $checks {
    lassign $check pin transition min_max target slack crpr
    set offset [offset_of $check]
    if {$min_max eq "max"} {
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
        set setup_crpr $crpr
      }
      if {$high eq "" || $offset > $high} {
        set high $offset
      }
    } else {
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
        set hold_crpr $crpr
      }
      if {$low eq "" || $offset < $low} {
        set low $offset
      }
    }
  }
  return [dict create setup $setup hold $hold low $low high $high spread [expr {$high - $low}] \
    setup_crpr $setup_crpr hold_crpr $hold_crpr]
}

# nominal offsets by dac_clk edge and data transition
proc classes {checks} {
  set result {}
  foreach check $checks {
    lassign $check pin transition min_max target
    if {$min_max eq "max"} {
      dict lappend result "$target $transition" [list $pin [offset_of $check]]
    }
  }
  return $result
}

proc load_corner {corner db sdc} {
  read_physical
  read_corner_libraries $corner
  read_db $db
  set ::clock_tree_built 1
  set ::env(SDC_FUNC) $sdc
  set ::env(TEST_PINS_FREE) 0
  read_mode_constraints func
  setup_layers_and_rc
  if {[info exists ::env(SPEF_DIR)]} {
    set spef [glob $::env(SPEF_DIR)/${corner}_*.spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}

# the dac_clk pad driven from an adc_clk net by an inverter and delay cells, the gate that
# drove it left without a load
proc forward_from_leaf {leaf_net types name x y} {
  set block [ord::get_db_block]
  set pad_net [[[pad_of_port dac_clk] findITerm c2p] getNet]
  set old_driver [net_driver $pad_net]
  if {$old_driver ne ""} {
    $old_driver disconnect
  }
  set masters [concat [list $::clock_inverter] $types [data_pad_driver]]
  set previous $leaf_net
  set cells {}
  set index 0
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $previous
    if {$index == [llength $masters] - 1} {
      set output $pad_net
    } else {
      set output [odb::dbNet_create $block "${name}_${index}_net"]
      $output setSigType CLOCK
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    lappend cells $inst
    set previous $output
    incr index
  }
  return $cells
}

# The dac_clk pad gets the buffer that drives most dac_d pads, so that its input edges
# match theirs. Driven by a delay cell, its rising output came 0.13 ns later at slow.
proc data_pad_driver {} {
  set counts {}
  for {set bit 0} {$bit < 14} {incr bit} {
    set driver [net_driver [[[pad_of_port "dac_d\[$bit\]"] findITerm c2p] getNet]]
    dict incr counts [[[$driver getInst] getMaster] getName]
  }
  set best ""
  dict for {master count} $counts {
    if {$best eq "" || $count > $best_count} {
      set best $master
      set best_count $count
    }
  }
  if {![string match sg13g2_buf_* $best]} {
    return {}
  }
  return $best
}

# the east leaf: the adc_clk net that clocks most DAC launch registers directly
proc launch_leaf {} {
  lassign [dac_cells] cells pads
  set counts {}
  foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {![is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict incr counts [$net getName]
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > $best_count} {
      set best $name
      set best_count $count
    }
  }
  return [[ord::get_db_block] findNet $best]
}

# build and timing sessions
if {[info exists ::env(JOB)] && $::env(JOB) eq "build"} {
  read_physical
  read_db $source_db

  # the flow holds the DAC pad gates and their nets, and the database keeps the marks
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
  set leaf [launch_leaf]
  set pad_net [[[pad_of_port dac_clk] findITerm c2p] getNet]
  lassign [[[net_driver $pad_net] getInst] getLocation] x y
  set cells [forward_from_leaf $leaf $::env(CHAIN) dac_clk_forward $x $y]
  detailed_placement
  check_placement
  write_db $::env(OUT_DB)
  puts "dac_clk pad driven from [$leaf getName] through [llength $cells] cells"
  exit 0
}

if {[info exists ::env(JOB)] && $::env(JOB) eq "time"} {
  load_corner $::env(CORNER) $::env(DESIGN_DB) $::env(DESIGN_SDC)
  set checks [dac_checks]
  set result [dict create derated [summary $checks]]
  foreach edge {rise fall} {
    dict set result $edge [summary [lsearch -all -inline -index 3 $checks $edge]]
  }
  if {!$::env(DECOMPOSE)} {
    write_result $result
    exit 0
  }
  report_checks -to [get_ports {dac_d[*]}] -path_delay max -format full_clock_expanded -digits 3
  report_checks -to [get_ports {dac_d[*]}] -path_delay min -format full_clock_expanded -digits 3

  sta::set_crpr_enabled 0
  dict set result without_crpr [summary [dac_checks]]
  sta::set_crpr_enabled 1

  # derates taken off one group at a time: pads, then the DAC cells, then tree and wires
  lassign [dac_cells] cells pads
  set cell_objects {}
  foreach name $cells {
    lappend cell_objects [sta::find_instance $name]
  }
  set pad_objects {}
  foreach name $pads {
    lappend pad_objects [sta::find_instance $name]
  }
  dict set result cells [llength $cells]
  set_timing_derate -cell_delay -early 1.0 $pad_objects
  set_timing_derate -cell_delay -late 1.0 $pad_objects
  dict set result pads_nominal [summary [dac_checks]]
  set_timing_derate -cell_delay -early 1.0 $cell_objects
  set_timing_derate -cell_delay -late 1.0 $cell_objects
  dict set result cells_nominal [summary [dac_checks]]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set checks [dac_checks]
  dict set result nominal [summary $checks]
  dict set result classes [classes $checks]
  write_result $result
  exit 0
}

proc run_session {decompose corner db sdc tag} {
  set ::env(JOB) time
  set ::env(DECOMPOSE) $decompose
  set ::env(CORNER) $corner
  set ::env(DESIGN_DB) $db
  set ::env(DESIGN_SDC) $sdc
  set ::env(RESULT) $::work_dir/$tag.data
  set log $::work_dir/$tag.log
  file delete -force $::env(RESULT)
  puts "$tag: $corner on [file tail $db]"
  if {[catch {exec openroad -no_init -no_splash -threads $::threads -exit [info script] >& $log}]} {
    fail_now "$tag session failed, see $log"
  }
  set channel [open $::env(RESULT)]
  set result [read $channel]
  close $channel
  return $result
}

proc build_variant {chain db} {
  set ::env(JOB) build
  set ::env(CHAIN) $chain
  set ::env(OUT_DB) $db
  set log [file rootname $db].log
  if {[catch {exec openroad -no_init -no_splash -threads $::threads -exit [info script] >& $log}]} {
    fail_now "building [file tail $db] failed, see $log"
  }
}

# structure 1: register pair and XNOR, as committed
set func_sdc constraints/ramie_func.sdc
set corner_names {}
foreach {corner cells pads srams} $corners {
  lappend corner_names $corner
}
foreach corner $corner_names {
  set timed(1,$corner) [run_session 1 $corner $source_db $func_sdc structure1_$corner]
}
set structures {1 2}

# A routed database is judged alone on the parasitics that sign-off extracted for it
# (SPEF_DIR, its parasitics folder), with no structure built.
if {[info exists ::env(SPEF_DIR)]} {
  set structures {1}
  array set chains {}
} else {
  # structure 2 constraints: dac_clk generated through the inverter
  set sdc_dir $work_dir/sdc
  file mkdir $sdc_dir
  file copy -force constraints/ramie_func.sdc $sdc_dir/ramie_func.sdc
  set channel [open constraints/ramie_common.sdc]
  set common [read $channel]
  close $channel
  set pattern {create_generated_clock -name dac_clk [^\n]*\\\n[^\n]*\n}
  set replacement "create_generated_clock -name dac_clk -source \[get_ports adc_clk\] -master_clock adc_clk \\\n  -divide_by 1 -invert \[get_ports dac_clk\]\n"
  if {[regsub $pattern $common $replacement common] != 1} {
    fail_now "no dac_clk generated clock found in constraints/ramie_common.sdc"
  }
  set channel [open $sdc_dir/ramie_common.sdc w]
  puts -nonewline $channel $common
  close $channel
  set variant_sdc $sdc_dir/ramie_func.sdc

  # structure 2: the inverter alone, then four delay cells of each kind, at each corner
  set trial_length 4
  set trials [dict create inverter {}]
  foreach type $delay_cells {
    dict set trials $type [lrepeat $trial_length $type]
  }
  dict for {name chain} $trials {
    set db $work_dir/trial_$name.odb
    build_variant $chain $db
    foreach corner $corner_names {
      set trial($name,$corner) [dict get [run_session 0 $corner $db $variant_sdc trial_${name}_$corner] derated]
    }
  }

  # The chain is chosen for the best worst slack over both corners, on straight lines through
  # the slacks of the inverter alone and of four cells of each kind. The chain that this gives
  # is timed, the lines are moved by what they missed at each corner, and a different choice
  # from them is timed too.
  proc predicted {counts corner} {
    set base $::trial(inverter,$corner)
    set setup [expr {[dict get $base setup] + [lindex $::residual($corner) 0]}]
    set hold [expr {[dict get $base hold] + [lindex $::residual($corner) 1]}]
    foreach type $::delay_cells count $counts {
      foreach key {setup hold} {
        set step [expr {([dict get $::trial($type,$corner) $key] - [dict get $base $key]) / $::trial_length}]
        set $key [expr {[set $key] + $count * $step}]
      }
    }
    return [list $setup $hold]
  }

  proc best_counts {} {
    set best ""
    for {set large 0} {$large <= $::chain_limit} {incr large} {
      for {set middle 0} {$large + $middle <= $::chain_limit} {incr middle} {
        for {set small 0} {$large + $middle + $small <= $::chain_limit} {incr small} {
          set counts [list $large $middle $small]
          set worst ""
          foreach corner $::corner_names {
            foreach slack [predicted $counts $corner] {
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
          }
          set length [expr {$large + $middle + $small}]
          if {$best eq "" || $worst > $best_worst + 1e-4 || (abs($worst - $best_worst) <= 1e-4 && $length < $best_length)} {
            set best $counts
            set best_worst $worst
            set best_length $length
          }
        }
      }
    }
    return $best
  }

  proc worst_slack {name} {
    set worst ""
    foreach corner $::corner_names {
      set figures [dict get $::timed($name,$corner) derated]
      foreach key {setup hold} {
        if {$worst eq "" || [dict get $figures $key] < $worst} {
          set worst [dict get $figures $key]
        }
      }
    }
    return $worst
  }

  proc time_chain {counts name} {
    set chain {}
    foreach type $::delay_cells count $counts {
      lappend chain {*}[lrepeat $count $type]
    }
    set db $::work_dir/$name.odb
    build_variant $chain $db
    foreach corner $::corner_names {
      set ::predicted($name,$corner) [predicted $counts $corner]
      set ::timed($name,$corner) [run_session 1 $corner $db $::variant_sdc ${name}_$corner]
    }
    set ::chains($name) $chain
  }

  foreach corner $corner_names {
    set residual($corner) {0.0 0.0}
  }
  set first [best_counts]
  time_chain $first structure2_first
  foreach corner $corner_names {
    lassign $predicted(structure2_first,$corner) setup hold
    set figures [dict get $timed(structure2_first,$corner) derated]
    set residual($corner) [list [expr {[dict get $figures setup] - $setup}] [expr {[dict get $figures hold] - $hold}]]
  }
  set second [best_counts]
  set kept structure2_first
  if {$second ne $first} {
    time_chain $second structure2_second
    if {[worst_slack structure2_second] > [worst_slack structure2_first]} {
      set kept structure2_second
    }
  }
  foreach corner $corner_names {
    set timed(2,$corner) $timed($kept,$corner)
  }
}

# report
set lines {}
lappend lines "DAC forwarded-clock structures on [file normalize $source_db], func mode,"
lappend lines "[expr {[info exists ::env(SPEF_DIR)] ? {sign-off parasitics} : {placement parasitics}}], one corner a session. Offsets are dac_d minus dac_clk at the"
lappend lines "pins in ns, read from the checks against the window $window_low to $window_high."
lappend lines ""
foreach name [lsort [array names ::chains]] {
  lappend lines "$name chain: [expr {[llength $chains($name)] ? [join $chains($name) {, }] : {none}}]"
  foreach corner $corner_names {
    lassign $predicted($name,$corner) setup hold
    set figures [dict get $timed($name,$corner) derated]
    lappend lines [format "  %s: predicted setup %.3f, hold %.3f; timed setup %.3f, hold %.3f" $corner \
      $setup $hold [dict get $figures setup] [dict get $figures hold]]
  }
}
if {[info exists kept]} {
  lappend lines "kept: $kept"
}
lappend lines ""
lappend lines [format "%-10s %-5s %8s %8s %8s %8s %8s" structure corner setup hold low high spread]
foreach structure $structures {
  foreach corner $corner_names {
    set figures [dict get $timed($structure,$corner) derated]
    lappend lines [format "%-10s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f" $structure $corner \
      [dict get $figures setup] [dict get $figures hold] [dict get $figures low] \
      [dict get $figures high] [dict get $figures spread]]
  }
}
lappend lines ""
lappend lines "by dac_clk edge (ns)"
lappend lines [format "%-10s %-5s %-5s %8s %8s %8s %8s" structure corner edge setup hold low high]
foreach structure $structures {
  foreach corner $corner_names {
    foreach edge {rise fall} {
      if {![dict exists $timed($structure,$corner) $edge]} {
        continue
      }
      set figures [dict get $timed($structure,$corner) $edge]
      lappend lines [format "%-10s %-5s %-5s %8.3f %8.3f %8.3f %8.3f" $structure $corner $edge \
        [dict get $figures setup] [dict get $figures hold] [dict get $figures low] [dict get $figures high]]
    }
  }
}
lappend lines ""
lappend lines "spread as derates are taken off (ns)"
lappend lines [format "%-10s %-5s %9s %9s %9s %9s %9s %9s %9s" structure corner derated "no crpr" \
  "pads nom" "cells nom" nominal crpr_s crpr_h]
foreach structure $structures {
  foreach corner $corner_names {
    set result $timed($structure,$corner)
    set line [format "%-10s %-5s" $structure $corner]
    foreach key {derated without_crpr pads_nominal cells_nominal nominal} {
      append line [format " %9.3f" [dict get [dict get $result $key] spread]]
    }
    append line [format " %9.3f %9.3f" [expr {abs([dict get [dict get $result derated] setup_crpr])}] \
      [expr {abs([dict get [dict get $result derated] hold_crpr])}]]
    lappend lines $line
  }
}
lappend lines ""
lappend lines "nominal offsets by dac_clk edge and data transition (ns): low, high, mean"
foreach structure $structures {
  foreach corner $corner_names {
    set classes [dict get $timed($structure,$corner) classes]
    foreach key [lsort [dict keys $classes]] {
      set values [lsort -real -index 1 [dict get $classes $key]]
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + [lindex $value 1]}]
      }
      lassign [lindex $values 0] low_pin low
      lassign [lindex $values end] high_pin high
      lappend lines [format "%-10s %-5s %-14s %8.3f %-10s %8.3f %-10s %8.3f" $structure $corner \
        "dac $key" $low $low_pin $high $high_pin [expr {$sum / [llength $values]}]]
    }
  }
}
lappend lines ""
lappend lines "nominal offsets by pin, dac_clk edge and data transition (ns)"
foreach structure $structures {
  foreach corner $corner_names {
    set classes [dict get $timed($structure,$corner) classes]
    set keys {{rise rise} {rise fall} {fall rise} {fall fall}}
    lappend lines [format "%-10s %-5s %-10s %10s %10s %10s %10s" structure corner pin {*}[lmap key $keys {join $key /}]]
    set offsets {}
    foreach key $keys {
      foreach value [dict get $classes $key] {
        lassign $value pin offset
        if {![dict exists $offsets "$pin $key"] || $offset > [dict get $offsets "$pin $key"]} {
          dict set offsets "$pin $key" $offset
        }
      }
    }
    for {set bit 0} {$bit < 14} {incr bit} {
      set line [format "%-10s %-5s %-10s" $structure $corner "dac_d\[$bit\]"]
      foreach key $keys {
        append line [format " %10.3f" [dict get $offsets "dac_d\[$bit\] $key"]]
      }
      lappend lines $line
    }
  }
}

set report $work_dir/dac_clock_structures.txt
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
