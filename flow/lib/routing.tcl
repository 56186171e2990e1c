# Detailed routing, then rounds of antenna repair until the flow's antenna check is clean.
# Each jumper or diode that a round adds is routed again by the next detailed route, which
# can leave a new violation: route-2 ended one round short, with one net at a ratio of 276
# against 200 after its single round. The loop stops after max_rounds and says so; the
# sign-off antenna check judges what is left.
proc detailed_route_with_antennas {drc_report {max_rounds 4}} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  set round 0
  while {[set violations [check_antennas]] > 0} {
    if {$round == $max_rounds} {
      puts "antenna repair: $violations nets still over after $round rounds"
      return $violations
    }
    incr round
    puts "antenna repair: round $round on $violations nets"
    remove_fillers
    repair_antennas $::antenna_diode -iterations 1 -ratio_margin 10
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  puts "antenna repair: clean after $round rounds"
  return 0
}
