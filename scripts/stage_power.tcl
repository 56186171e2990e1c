# power of a stage database at the typical corner, with the sign-off workload's activity
# usage: DATABASE=build/flow/cts.odb ACTIVITY=build/signoff/ramie/activity/activity.tcl [TABLE=power.tsv] \
#   SDC_FUNC=constraints/ramie_func.sdc openroad -no_init -no_splash -exit scripts/stage_power.tcl
# Parasitics are estimated from placement, read from SPEF, or extracted from a routed
# database into the file that EXTRACT names. Cells that the
# workload's netlist does not have (a new tree, new repair buffers) get clock activity on
# clock nets and the tool's default elsewhere, so a stage figure is an estimate.
source flow/setup.tcl
source flow/lib/load.tcl
source flow/lib/timing.tcl

foreach variable {DATABASE ACTIVITY} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "$variable names no file that exists"
  }
}

read_physical
define_corners typ
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_mode_constraints func
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(EXTRACT)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(EXTRACT)
  read_spef $::env(EXTRACT)
} else {
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(ACTIVITY)

report_power -digits 4

# each instance's power, in the sign-off power table's columns, for area_classes.tcl
if {[info exists ::env(TABLE)]} {
  set table [open $::env(TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$values] \t]
  }
  close $table
}
