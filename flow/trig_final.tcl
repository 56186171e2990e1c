source flow/setup.tcl
source flow/lib/load.tcl

# The routed nets go back into the edited database, whose module hierarchy and cell
# attributes a database read from the DEF lacks: read from the DEF, the timer found 1,001
# nets of its own SPEF missing on the first release run of ECO 2 (STA-1650).
read_physical
read_db $build_dir/edited.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set routed {}
foreach list {changed_nets freed_nets} {
  if {[file exists $build_dir/$list.txt]} {
    set file [open $build_dir/$list.txt]
    foreach name [split [string trim [read $file]] \n] {
      if {$name ne ""} {
        dict set routed $name 1
      }
    }
    close $file
  }
}

# the routed nets' entries of the routing session's DEF
set entries {}
set file [open $build_dir/routed.def]
set in_nets 0
set current ""
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current [expr {[dict exists $routed $name] ? $name : ""}]
  }
  if {$current ne ""} {
    dict append entries $current " $line"
  }
}
close $file

set rebuilt 0
dict for {name flag} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $entries $name]} {
    error "$name is missing from the routed DEF"
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "$name has a non-default rule, which the routing session does not route"
  }
  set text [dict get $entries $name]

  # pins that the routing session added (spare diodes of the antenna repair)
  regexp {^\s*- \S+ ([^+;]*)} $text -> pins
  foreach {match inst_name pin} [regexp -all -inline {\( (\S+) (\S+) \)} $pins] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$name names an unknown instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        error "$inst_name/$pin is on [[$iterm getNet] getName] here and on $name in the routed DEF"
      }
      $iterm connect $net
      puts "$inst_name/$pin joins $name"
    }
  }

  # wiring
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![regexp {\+ ROUTED ([^;]*)} $text -> routing]} {
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set index 0
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      incr index
      continue
    }
    set layer [$tech findLayer $token]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      $encoder newPath $layer ROUTED
      incr index
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      lassign $values new_x new_y ext
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
      set index [expr {$close + 1}]
      continue
    }
    if {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      $encoder addRect {*}$values
      set index [expr {$index + 7}]
      continue
    }
    set via [$tech findVia $token]
    if {$via eq "NULL"} {
      error "$name: unknown routing token $token"
    }
    $encoder addTechVia $via
    incr index
  }
  $encoder end
  incr rebuilt
}
puts "nets rebuilt from the routing session: $rebuilt of [dict size $routed]"

write_db $build_dir/final.odb
write_def $build_dir/final.def
