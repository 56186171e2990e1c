name,figure,value
ramie,bench_latency_samples,11.5
ramie,bench_latency_spread_samples,0
ramie,bench_reflectors,6
ramie,bench_throughput_msps,40.002
ramie,bench_update_cycles,41
ramie,cell_area_um2,788103
ramie,core_area_um2,2.61779e+06
ramie,die_area_um2,5.2808e+06
ramie,excepted_endpoints,12694
ramie,exceptions,22
ramie,hold_slack_ns,-0.104812
ramie,max_delays_ns,8.333
ramie,multicycles,2
ramie,period_ns,8.333
ramie,power_mw,23.5838
ramie,setup_slack_ns,-0.169605
ramie,synth_cells,35299
ramie,timed_endpoints,35755
ramie,wire_length_um,2.35501e+06
ramie-clip,bench_latency_samples,11.5
ramie-clip,bench_latency_spread_samples,0
ramie-clip,bench_reflectors,6
ramie-clip,bench_throughput_msps,40.002
ramie-clip,bench_update_cycles,41
ramie-clip,bench_workload_clipped,1
ramie-clip,cell_area_um2,788337
ramie-clip,core_area_um2,2.61779e+06
ramie-clip,die_area_um2,5.2808e+06
ramie-clip,excepted_endpoints,12698
ramie-clip,exceptions,22
ramie-clip,hold_slack_ns,-0.109345
ramie-clip,max_delays_ns,8.333
ramie-clip,multicycles,2
ramie-clip,period_ns,8.333
ramie-clip,power_mw,23.6018
ramie-clip,setup_slack_ns,-0.16705
ramie-clip,synth_cells,35316
ramie-clip,timed_endpoints,35767
ramie-clip,wire_length_um,2.35886e+06
