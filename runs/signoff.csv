name,figure,value
ramie,bench_latency_samples,11.5
ramie,bench_latency_spread_samples,0
ramie,bench_reflectors,6
ramie,bench_throughput_msps,40.002
ramie,bench_update_cycles,41
ramie,cell_area_um2,835148
ramie,core_area_um2,2.61779e+06
ramie,die_area_um2,5.2808e+06
ramie,excepted_endpoints,12664
ramie,exceptions,22
ramie,hold_slack_ns,-0.117697
ramie,max_delays_ns,8.333
ramie,multicycles,2
ramie,period_ns,8.333
ramie,power_mw,26.6139
ramie,setup_slack_ns,-0.168754
ramie,synth_cells,35299
ramie,timed_endpoints,35740
ramie,wire_length_um,2.45337e+06
