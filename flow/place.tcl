source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/pads.tcl

read_physical
load_design $build_dir/stitch.odb
read_mode_constraints func
setup_layers_and_rc

# DAC port as built
hold_dac_port

# reset and test trees
# repair_design meets the fanout limit of 8 on a net of thousands of pins with chains of
# small buffers (57 deep on scan_en in route-3). Each reset synchronizer output and each
# test pin net, which global placement left unbuffered, is built as a tree instead. Its
# sinks are split by position into groups of at most 8 with a buffer at each centre, and
# the buffers are grouped again until the driver has 8 loads or fewer. The trees are built
# before parasitics are estimated, because each insertion would estimate the whole net again.
set tree_fanout 8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc split_sinks {sinks size} {
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lsort -real [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {($count * $first_groups + $groups - 1) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
    [split_sinks [lrange $sorted $first_count end] $size]]
}

# the centre of a wide group can fall on an SRAM, so the buffer goes to the nearest edge of
# its halo instead
proc outside_macros {x y} {
  set halo [ord::microns_to_dbu $::macro_halo]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc build_tree {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set name [$net getName]
  set level 0
  while {[llength $sinks] > $::tree_fanout} {
    set cell [lindex $::tree_buffers [expr {min($level, [llength $::tree_buffers] - 1)}]]
    incr level
    set next {}
    foreach group [split_sinks $sinks $::tree_fanout] {
      set x 0
      set y 0
      set pins {}
      foreach sink $group {
        set x [expr {$x + [lindex $sink 0] / [llength $group]}]
        set y [expr {$y + [lindex $sink 1] / [llength $group]}]
        lappend pins [lindex $sink 2]
      }
      lassign [outside_macros $x $y] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name tree]]
      set master [$buffer getMaster]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [sta::find_pin [$buffer getName]/A]]
    }
    puts "tree $name level $level: [llength $next] $cell"
    set sinks $next
  }
}

set block [ord::get_db_block]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match */u_*_reset/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [$iterm getNet]
    }
  }
}
foreach port {scan_en test_mode} {
  lappend tree_nets [[[pad_of_port $port] findITerm p2c] getNet]
}
foreach name [lsort -unique [lmap net $tree_nets {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > $tree_fanout + 1} {
    unset_dont_touch [get_nets [$net getName]]
    build_tree $net
  }
}
estimate_parasitics -placement

# electrical repair, then setup at both corners
# The capacitance margin covers the growth from the placement estimate to the routed nets,
# where one repair buffer of route-3 ended at 308.8 fF against its 300 fF limit.
repair_design -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100

# the second round can string rebuffers again, so the last one only sizes and swaps
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100 \
  -skip_buffering

global_connect
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_design_area
file delete -force $build_dir/reports/place_slack.rpt
report_clock_slack func $build_dir/reports/place_slack.rpt
write_db $build_dir/place.odb
