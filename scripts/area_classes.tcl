# standard-cell area of each stage database by the step that added the cell
# usage: DATABASE=build/flow/cts.odb openroad -no_init -no_splash -exit scripts/area_classes.tcl
# With POWER set to a sign-off power table (power/instances.tsv), that table's power is
# summed by the same classes, with pads, SRAMs and fill apart.
# The class follows from the names that the flow and the repair commands give new cells.
# Every other cell came from synthesis or scan insertion and counts as logic, resized or not.

set classes {
  clock_tree  {clkbuf_* clkload* *_trunk_* *_split_* *_clone_* *_clock_delay_* clock_slew* *_CLK}
  hold        {hold*}
  setup       {rebuffer* split* *_cloned*}
  electrical  {place* fanout* wire* max_length* load_slew* sram_slew* sram_input* tree* input* output*}
  scan_link   {*_scan_link}
  dac_port    {dac_port_clock* dac_clk_*_delay_* dac_*_driver *_DFF_*_q *_DFF_*_scan_hold}
  antenna     {ANTENNA* *antenna*}
  tie         {*tie*}
}
set order {logic clock_tree hold setup electrical scan_link dac_port antenna tie}

proc class_of {name master} {
  regsub {^.*/} $name {} leaf
  if {[string match sg13g2_antenna* $master]} {
    return antenna
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  foreach {class patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $leaf]} {
        return $class
      }
    }
  }
  return logic
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "DATABASE names no database that exists"
}
read_db $::env(DATABASE)

foreach class $order {
  set area($class) 0.0
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isPad] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
    continue
  }
  set class [class_of [$inst getName] $master_name]
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / 1.0e6}]
  incr cells
}
if {$cells == 0} {
  error "$::env(DATABASE) holds no standard cells"
}

# a header and a line of figures by class, with their total
proc print_classes {tag first classes figures format} {
  set header [format "%-12s" $first]
  set line [format "%-12s" [file rootname [file tail $::env(DATABASE)]]]
  set total 0.0
  foreach class $classes {
    append header [format " %11s" $class]
    append line [format " $format" [dict get $figures $class]]
    set total [expr {$total + [dict get $figures $class]}]
  }
  puts "$tag $header [format %11s total]"
  puts "$tag $line [format $format $total]"
}

print_classes area database $order [array get area] %11.0f
puts "area cells $cells"

if {![info exists ::env(POWER)]} {
  return
}
set table [open $::env(POWER)]
set columns [split [gets $table] \t]
if {[lrange $columns 0 1] ne {instance cell} || [lindex $columns end] ne "total_w"} {
  error "$::env(POWER) is not a power table: [join $columns]"
}
set power_order [concat $order pad macro other]
foreach class $power_order {
  set power($class) 0.0
}
set rows 0
while {[gets $table row] >= 0} {
  lassign [split $row \t] name master_name
  set total_w [lindex [split $row \t] end]
  if {![string is double -strict $total_w]} {
    error "unread line in $::env(POWER): $row"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$name: no master $master_name"
  }
  if {[$master isPad] || [string match sg13g2_IOPad* $master_name]} {
    set class pad
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {![string match CORE* [$master getType]] || [string match sg13g2_fill* $master_name]
            || [string match sg13g2_decap* $master_name]} {
    set class other
  } else {
    set class [class_of $name $master_name]
  }
  set power($class) [expr {$power($class) + $total_w * 1.0e3}]
  incr rows
}
close $table
if {$rows == 0} {
  error "$::env(POWER) holds no instances"
}
print_classes power mW $power_order [array get power] %11.3f
