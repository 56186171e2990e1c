source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl
source flow/lib/extract.tcl

if {![info exists ::env(SDC_FUNC)]} {
  set ::env(SDC_FUNC) constraints/ramie_func.sdc
}
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flow_signoff_slack"}]
set endpoint_count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 50}]
set session_threads 4

proc fail_now {message} {
  puts "FAIL flow_signoff_slack: $message"
  exit 1
}

proc required_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail_now "$path not found"
  }
  return $path
}

proc plain_name {name} {
  return [string map {\\/ /} $name]
}

# corner session: core_clk endpoint slacks on one corner's parasitics
if {[info exists ::env(SESSION)]} {
  set corner $::env(CORNER)
  set side [dict get {slow max fast min} $corner]
  set corners [lrange $corners [lsearch -exact $corners $corner] [expr {[lsearch -exact $corners $corner] + 3}]]
  read_physical
  load_design $::env(DB)
  set ::clock_tree_built 1

  # Sign-off times its own copy of the database, in which every escaped slash of the tree
  # builder's names is a plain one, and its SPEF names the nets that way.
  if {$::env(SESSION) eq "signoff"} {
    foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
      if {[string first "\\/" [$object getName]] >= 0} {
        $object rename [plain_name [$object getName]]
      }
    }
  }
  read_mode_constraints func
  setup_layers_and_rc

  if {$::env(SESSION) eq "flow"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    scale_extraction $corner
    set spef $out_dir/flow_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  } else {
    set spef [required_file $::env(SPEF)]
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    utl::teeStringBegin
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING [A-Z]+-\d+\].*not found.*$} $messages line]} {
      fail_now "$spef names an object that is not in the database: $line"
    }
  }

  set paths [find_timing_paths -path_group core_clk -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -scenes $corner]
  if {[llength $paths] == 0} {
    fail_now "no core_clk path at the $corner corner"
  }
  set table [open $::env(RESULT) w]
  foreach path $paths {
    puts $table [join [list [plain_name [get_full_name [get_property $path endpoint]]] \
      [format %.4f [get_property $path slack]] [plain_name [get_full_name [get_property $path startpoint]]]] \t]
  }
  close $table
  exit 0
}

# inputs
if {![info exists ::env(DB)] || ![info exists ::env(SIGNOFF)]} {
  fail_now "usage: DB=final.odb SIGNOFF=build/signoff/NAME openroad -exit scripts/flow_signoff_slack.tcl"
}
set database [file normalize [required_file $::env(DB)]]
set signoff_dir $::env(SIGNOFF)
set export [required_file $signoff_dir/layout/export.tcl]
set channel [open $export]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::odb "(.*)"$} $text -> exported] || [file normalize $exported] ne $database} {
  fail_now "$signoff_dir was signed off on another database, not $database"
}
if {[file mtime $database] > [file mtime [required_file $signoff_dir/layout/final.odb]]} {
  fail_now "$database is newer than the layout that $signoff_dir timed"
}
foreach {corner cells pads srams} $corners {
  set facts($corner) [required_file $signoff_dir/timing/func/$cells/sta.tsv]
  set signoff_spef($corner) [required_file $signoff_dir/parasitics/$cells.spef]
}
file mkdir $out_dir
puts "database $database, sign-off $signoff_dir"

# four sessions, the flow's extraction and sign-off's SPEF at each corner
foreach {corner cells pads srams} $corners {
  foreach session {flow signoff} {
    set result $out_dir/${session}_$corner.tsv
    set log $out_dir/${session}_$corner.log
    file delete -force $result
    set command [list env SESSION=$session CORNER=$corner DB=$database RESULT=$result OUT=$out_dir \
      SPEF=$signoff_spef($corner) \
      openroad -no_init -no_splash -threads $session_threads -exit [info script]]
    puts "$session $corner: $log"
    if {[catch {exec {*}$command >& $log}]} {
      fail_now "$session session at $corner failed, see $log"
    }
    set channel [open [required_file $result]]
    set slacks($session,$corner) {}
    set order($session,$corner) {}
    foreach line [split [string trim [read $channel]] \n] {
      lassign [split $line \t] endpoint slack startpoint
      dict set slacks($session,$corner) $endpoint [list $slack $startpoint]
      lappend order($session,$corner) $endpoint
    }
    close $channel
  }
}

# sign-off's own slack of each endpoint, keyed by endpoint and startpoint
foreach {corner side} {slow max fast min} {
  set reported($corner) {}
  set channel [open $facts($corner)]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
      dict set reported($corner) [lindex $fields 5]|[lindex $fields 6] [lindex $fields 4]
    }
  }
  close $channel
}

# worst endpoints of either reading, matched in the other and in sign-off's report
foreach {corner check} {slow setup fast hold} {
  set chosen [lrange $order(flow,$corner) 0 [expr {$endpoint_count - 1}]]
  lappend chosen {*}[lrange $order(signoff,$corner) 0 [expr {$endpoint_count - 1}]]
  if {[llength [lsort -unique $chosen]] < $endpoint_count} {
    fail_now "fewer than $endpoint_count core_clk endpoints at $corner"
  }
  set rows {}
  foreach endpoint [lsort -unique $chosen] {
    foreach session {flow signoff} {
      if {![dict exists $slacks($session,$corner) $endpoint]} {
        fail_now "$endpoint has no core_clk $check path in the $session reading at $corner"
      }
    }
    lassign [dict get $slacks(flow,$corner) $endpoint] flow_slack
    lassign [dict get $slacks(signoff,$corner) $endpoint] signoff_slack startpoint
    if {![dict exists $reported($corner) $endpoint|$startpoint]} {
      fail_now "$endpoint from $startpoint is not in $facts($corner)"
    }
    set reported_slack [dict get $reported($corner) $endpoint|$startpoint]
    lappend rows [list $endpoint $flow_slack $signoff_slack $reported_slack \
      [expr {$flow_slack - $signoff_slack}] [expr {$signoff_slack - $reported_slack}]]
  }

  puts ""
  puts "core_clk $check, func, $corner corner: [llength $rows] endpoints (worst $endpoint_count of each reading)"
  puts [format "%-72s %8s %8s %8s %8s" endpoint flow signoff reported "flow-so"]
  set worst ""
  set largest_deviation 0.0
  foreach row [lsort -real -index 2 $rows] {
    lassign $row endpoint flow_slack signoff_slack reported_slack difference deviation
    puts [format "%-72s %8.4f %8.4f %8.4f %+8.4f" $endpoint $flow_slack $signoff_slack $reported_slack $difference]
    if {$worst eq "" || $difference > [lindex $worst 1]} {
      set worst [list $endpoint $difference]
    }
    set largest_deviation [expr {max($largest_deviation, abs($deviation))}]
  }
  puts [format "worst %s difference (flow minus sign-off): %+.4f ns at %s" $check [lindex $worst 1] [lindex $worst 0]]
  puts [format "largest %s deviation of the sign-off SPEF reading from sign-off's report: %.4f ns" $check $largest_deviation]
}
puts "PASS flow_signoff_slack"
