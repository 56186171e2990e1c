source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl
source flow/lib/pads.tcl
source flow/lib/routing.tcl

set source $::env(ECO_SOURCE)
set target $::env(ECO_TARGET)

read_physical
load_design $build_dir/$source.odb
set ::clock_tree_built 1
read_mode_constraints func
setup_layers_and_rc
set block [ord::get_db_block]

# extracted parasitics of the routed database
read_extracted_parasitics $build_dir/reports/$target
file delete -force $build_dir/reports/${target}_slack.rpt
report_clock_slack $source $build_dir/reports/${target}_slack.rpt
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cells before the repair
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# The incremental global route starts before the first buffer goes in, so that every net
# made from here on gets a guide (route-4's eco_1 inserted clock-pin buffers first, and
# one of their nets was left without a wire: runs/route_4.rst).
global_route -start_incremental

# register clock pins over the clock slew limit
# The tree builder hangs a few registers on upper tree nets, some hundreds of um from their
# driver (lane 1's line_read, 380 um from an sg13g2_buf_16). Each gets a buffer of its own
# beside its clock pin. The clock slew limit of 150 ps at the typical corner is about
# 0.19 ns at the slow one.
set clock_pin_slew_limit 0.185
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_sdf* $cell] && [get_property $pin slew_max] > $clock_pin_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
foreach pin $slow_clock_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  puts [format "clock pin %s at %.3f ns slew gets its own buffer" [get_full_name $pin] [get_property $pin slew_max]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_slew
}

# clock gate outputs over the clock slew limit
# A gate copy can stand far from the first buffer of its subtree: lane 1's u_cell_clone_9,
# an sg13g2_slgcp_1, is 268 um from it, and its output read 1.11 ns of slew at the slow
# corner on the routed database (0.31 ns on the placement estimate of the tree stage). Its
# registers were clocked up to 1.24 ns after the earliest core_clk register (the project's
# clock check on the first build of 9f2ce76). Each gate output over the limit gets a buffer
# beside the gate, which then drives only that buffer.
set gate_buffer sg13g2_buf_8
set gate_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  dict set gate_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "direction == output"]
}
foreach name [lsort [dict keys $gate_pins]] {
  set gclk [dict get $gate_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $gclk]]
  set slew [get_property $gclk slew_max]
  if {$slew <= $clock_pin_slew_limit} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $gclk] -filter "direction == input"]
  lassign [$inst getLocation] x y
  puts [format "clock gate %s at %.3f ns slew gets a buffer beside it for %d loads" $name $slew [llength $loads]]
  insert_buffer -buffer_cell $gate_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name gate_slew
}

# DAC port as built
hold_dac_port

# nets over the fanout limit into a held DAC register
# Repair splits such a net with one buffer in front of all its loads, which the held pin
# refuses (RSZ-3006 on a reset tree net of the first build of release 1.3, which an antenna
# diode of the global route had taken to 9 loads). The other loads get that buffer here.
set fanout_limit 8
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend held_nets [[$iterm getNet] getName]
    }
  }
}
foreach name [lsort -unique $held_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  set held 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] isDoNotTouch]} {
      incr held
    } else {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] > 0 && $held + [llength $loads] > $fanout_limit} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name held_fanout
    puts "net $name: [llength $loads] loads beside $held held pins get a buffer"
  }
}

# chains of rebuffers that the repair at global route strung along side paths, up to 30
# in a row, are taken out first
remove_buffer_chains

# SRAM inputs over their slew limit
# The SRAMs block Metal1 to Metal4, so a net into one runs round the macro, while repair
# places its buffers on a straight line through it (route-3 left a buf_1 370 um from lane
# 0's delay-line A_DIN[14], at 1.08 ns). Each such pin gets a buffer of its own just
# outside the macro edge beside it.
set sram_slew_limit 0.55
set sram_buffer_offset 5.0
foreach cell [get_cells -hierarchical *u_ram] {
  set macro [sta::sta_to_db_inst $cell]
  set box [$macro getBBox]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *CLK [get_full_name $pin]] || [get_property $pin slew_max] <= $sram_slew_limit} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set edges [list \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - [ord::microns_to_dbu $sram_buffer_offset]}]] \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + [ord::microns_to_dbu $sram_buffer_offset]}]] \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - [ord::microns_to_dbu $sram_buffer_offset]}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + [ord::microns_to_dbu $sram_buffer_offset]}] $y]]
    set nearest ""
    foreach {distance location} $edges {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set spot $location
      }
    }
    puts [format "SRAM pin %s at %.3f ns slew gets its own buffer" [get_full_name $pin] [get_property $pin slew_max]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $spot 0]] [ord::dbu_to_microns [lindex $spot 1]]] \
      -buffer_name sram_slew
  }
}

# repair on the extracted parasitics, then on the changed nets' global routes
# Each round routes every signal net again, so a net repaired just under the 2.5 ns slew
# limit can come back over it: route-4's eco_2 mended lane 1's delayed_sample[15] at
# 2.51 ns, and after its routing the flow's extraction read 2.59 ns on delayed_sample[11]
# (signoff-4: 2.614 ns). The slew margin of 10% repairs to 2.25 ns. Capacitance grows the
# same way: a 10% margin left a buf_1 at 301.2 fF after the last routing (signoff-5), and
# 20% left none.
# Setup moves the same way. On release 1.3's database the flow's extraction, which then
# scaled resistance too, read core_clk up to 0.034 ns better than sign-off, and eco_2's
# routing took 0.188 ns from u_regs/table_request[1] (+0.295 to +0.107 ns) with its cells
# unchanged, and ECO 1 0.011 ns more (runs/flow_signoff_slack.rst). The margin covers the
# sum, 0.233 ns.
set eco_setup_margin 0.25
# A buffer that repair adds here has no parasitics of its own until the next routing, and
# the smallest one can end far over its limit there: route-12's eco_2 split a reset tree
# net that an antenna diode had taken to nine pins with an sg13g2_buf_1 (fanout15463),
# which drove eight tree buffers over 600 um and read 360 fF against 300 fF in sign-off.
# The repair here therefore starts from sg13g2_buf_2.
set_dont_use [get_lib_cells */sg13g2_buf_1]
repair_design -slew_margin 10 -cap_margin 20
unset_dont_use [get_lib_cells */sg13g2_buf_1]

# repair_design leaves some drivers at their capacitance limit: the buf_1 place11638 in
# lane 1 drove 298.8 fF at the slow corner on the flow's extraction of eco_1, and 301.5 fF
# against its 300 fF in sign-off (first build of 9f2ce76), with eco_2's repair passing it
# by. Each standard cell output outside the clock trees over 80% of its slow-corner limit
# takes the next drive strength of its function.
set cap_limit_share 0.8
set liberty [open $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cap_limits [dict create]
set cells {}
set cell ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell \((\S+)\)} $line -> name]} {
    set cell $name
    lappend cells $name
  } elseif {$cell ne "" && [regexp {max_capacitance : ([0-9.]+)} $line -> limit]} {
    if {[dict exists $cap_limits $cell]} {
      set limit [expr {min([dict get $cap_limits $cell], $limit)}]
    }
    dict set cap_limits $cell $limit
  } elseif {$cell eq "" && [regexp {default_max_capacitance : ([0-9.]+)} $line -> limit]} {
    set default_cap_limit $limit
  }
}
close $liberty
foreach name $cells {
  if {![dict exists $cap_limits $name]} {
    dict set cap_limits $name $default_cap_limit
  }
}
if {[dict size $cap_limits] == 0} {
  error "no capacitance limit read from the slow-corner Liberty"
}
set slow_scene [lindex [get_scenes slow] 0]
set least_limit [tcl::mathfunc::min {*}[dict values $cap_limits]]
set upsized 0
set near_limit {}
foreach net [get_nets -hierarchical *] {
  set load [expr {[sta::Net_capacitance $net $slow_scene max] * 1e12}]
  if {$load > $cap_limit_share * $least_limit && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
    lappend near_limit [list [get_full_name $net] $net $load]
  }
}
foreach entry [lsort -index 0 $near_limit] {
  lassign $entry name net load
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![dict exists $cap_limits $master] || [[$inst getMaster] isBlock]
        || ![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      continue
    }
    set limit [dict get $cap_limits $master]
    if {$load <= $cap_limit_share * $limit} {
      continue
    }
    foreach larger {2 4 8 16} {
      set next [[ord::get_db] findMaster ${family}_$larger]
      if {$larger > $drive && $next ne "NULL" && [dict exists $cap_limits ${family}_$larger]} {
        $inst swapMaster $next
        incr upsized
        puts [format "%s %s drives %.1f fF against %.1f fF: now %s" [$inst getName] $master \
          [expr {$load * 1000}] [expr {$limit * 1000}] ${family}_$larger]
        break
      }
    }
  }
}
puts "$upsized drivers near their capacitance limit upsized"
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_pin_swap
repair_hold_both_modes $hold_margin

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$target.rpt
estimate_parasitics -global_routing
report_clock_slack ${target}_grt $build_dir/reports/${target}_slack.rpt
report_tns -digits 3
report_worst_slack -min -digits 3

# Every signal net is routed again from the guides: the detailed router stops with DRT-1010
# (non-orthogonal wire) on wires that it reads back from a routed database at SRAM and pad
# pins, which reach those pins off the track grid.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$destroyed signal nets to route again"

filler_placement $fill_cells
global_connect
detailed_route_with_antennas $build_dir/reports/${target}_drc.rpt
check_antennas -report_file $build_dir/reports/${target}_antennas.rpt
global_connect

write_db $build_dir/$target.odb
