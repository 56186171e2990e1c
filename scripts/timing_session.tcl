source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/extract.tcl

set check_threads 4
set check_dir [expr {[info exists ::env(CHECK_LOGS)] ? $::env(CHECK_LOGS) : "build/checks"}]
file mkdir $check_dir

proc fail_now {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc database_path {} {
  if {![info exists ::env(DB)] || $::env(DB) eq ""} {
    fail_now "no database given (DB=path.odb)"
  }
  if {![file readable $::env(DB)]} {
    fail_now "database $::env(DB) not found"
  }
  return $::env(DB)
}

# One openroad session per corner, as sign-off times them. With both corners loaded in
# one session a generated clock's latency mixes them, so the script runs itself again
# for each corner and reads back what each run wrote.
proc run_corners {script} {
  set results {}
  foreach {corner cells pads srams} $::corners {
    set data $::check_dir/${::check_name}_$corner.data
    set log $::check_dir/${::check_name}_$corner.log
    file delete -force $data
    set ::env(CORNER) $corner
    set ::env(RESULT) $data
    if {[catch {exec openroad -no_init -no_splash -threads $::check_threads -exit $script >& $log} message]} {
      fail_now "$corner corner session failed, see $log"
    }
    if {![file readable $data]} {
      fail_now "$corner corner session wrote no result, see $log"
    }
    set channel [open $data]
    dict set results $corner [read $channel]
    close $channel
  }
  unset ::env(CORNER)
  return $results
}

proc load_corner {db_file corner} {
  read_physical
  define_corners $corner
  foreach lib [corner_libs $corner] {
    if {![file readable $lib]} {
      fail_now "Liberty $lib not found"
    }
    read_liberty -corner $corner $lib
  }
  read_db $db_file

  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/ramie_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-\d+\].*not found.*$} $messages line]} {
    fail_now "constraints name an object that is not in the database: $line"
  }
  set_propagated_clock [all_clocks]
  return [annotate_parasitics]
}

# the sign-off SPEF when given, else extraction of a routed database, else the placement
# estimate that the flow uses before routing
proc annotate_parasitics {} {
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
      fail_now "SPEF $::env(SPEF) not found"
    }
    read_spef $::env(SPEF)
    return "SPEF [file tail $::env(SPEF)]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules

      set scale [scale_extraction $::env(CORNER)]
      set spef $::check_dir/${::check_name}_$::env(CORNER).spef
      write_spef $spef
      read_spef $spef
      return "extracted, capacitance x$scale"
    }
  }
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate"
}

# late arrivals at a pin, as a dict from "clock edge transition" to ns. Only late
# arrivals are used: the early arrival of a falling source edge at a clock port reads 0.
proc late_arrivals {pin} {
  utl::redirectStringBegin
  report_arrival -digits 4 $pin
  set text [utl::redirectStringEnd]
  set arrivals {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
        rise_early rise_late fall_early fall_late]} {
      fail_now "unparsed arrival at [get_full_name $pin]: $line"
    }
    if {$rise_late ne "---"} {
      dict set arrivals "$clock $edge r" $rise_late
    }
    if {$fall_late ne "---"} {
      dict set arrivals "$clock $edge f" $fall_late
    }
  }
  return $arrivals
}

# delay from a clock's source pin to a sink pin that is active on its rising transition,
# taken on whichever source edge reaches the sink as a rise
proc sink_latency {source_arrivals sink_pin clock} {
  set latency ""
  dict for {key arrival} [late_arrivals $sink_pin] {
    lassign $key name edge transition
    if {$name ne $clock || $transition ne "r"} {
      continue
    }
    set source_transition [expr {$edge eq "^" ? "r" : "f"}]
    if {![dict exists $source_arrivals "$clock $edge $source_transition"]} {
      fail_now "no $clock arrival at the source for [get_full_name $sink_pin]"
    }
    set delay [expr {$arrival - [dict get $source_arrivals "$clock $edge $source_transition"]}]
    if {$latency eq "" || $delay > $latency} {
      set latency $delay
      set ::last_sink_edge $edge
    }
  }
  if {$latency eq ""} {
    fail_now "no $clock arrival at [get_full_name $sink_pin]"
  }
  return $latency
}

# the core-side pin of the pad that carries a port
proc core_side_pin {port} {
  set net [[ord::get_db_block] findBTerm $port]
  if {$net eq "NULL"} {
    fail_now "port $port not found"
  }
  foreach iterm [[$net getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      foreach name {p2c c2p} {
        if {[$inst findITerm $name] ne "NULL"} {
          return [get_pins [$inst getName]/$name]
        }
      }
    }
  }
  fail_now "no pad found on port $port"
}

proc clock_pin_of {inst} {
  set pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    fail_now "register [get_full_name $inst] has [llength $pins] clock pins"
  }
  return $pins
}

proc write_result {text} {
  set channel [open $::env(RESULT) w]
  puts $channel $text
  close $channel
}

proc stats {values} {
  if {[llength $values] == 0} {
    fail_now "empty selection"
  }
  set low [lindex [lsort -real $values] 0]
  set high [lindex [lsort -real $values] end]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $low $high [expr {$sum / [llength $values]}]]
}
