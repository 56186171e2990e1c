name,figure,value
ramie,cell_area_um2,817540
ramie,core_area_um2,2.61236e+06
ramie,die_area_um2,5.2808e+06
ramie,excepted_endpoints,12520
ramie,exceptions,22
ramie,hold_slack_ns,-0.207663
ramie,max_delays_ns,8.333
ramie,multicycles,2
ramie,period_ns,8.333
ramie,power_mw,25.8844
ramie,setup_slack_ns,-1.68182
ramie,synth_cells,35156
ramie,timed_endpoints,35250
ramie,wire_length_um,2.30347e+06
