name,figure,value
ramie,bench_latency_samples,11.5
ramie,bench_latency_spread_samples,0
ramie,bench_reflectors,6
ramie,bench_throughput_msps,40.002
ramie,bench_update_cycles,41
ramie,cell_area_um2,792441
ramie,core_area_um2,2.61779e+06
ramie,die_area_um2,5.2808e+06
ramie,excepted_endpoints,12646
ramie,exceptions,22
ramie,hold_slack_ns,-0.078162
ramie,max_delays_ns,8.333
ramie,multicycles,2
ramie,period_ns,8.333
ramie,power_mw,24.2986
ramie,setup_slack_ns,-0.181395
ramie,synth_cells,35299
ramie,timed_endpoints,35825
ramie,wire_length_um,2.35093e+06
ramie-clip,bench_latency_samples,11.5
ramie-clip,bench_latency_spread_samples,0
ramie-clip,bench_reflectors,6
ramie-clip,bench_throughput_msps,40.002
ramie-clip,bench_update_cycles,41
ramie-clip,bench_workload_clipped,1
ramie-clip,cell_area_um2,792670
ramie-clip,core_area_um2,2.61779e+06
ramie-clip,die_area_um2,5.2808e+06
ramie-clip,excepted_endpoints,12650
ramie-clip,exceptions,22
ramie-clip,hold_slack_ns,-0.089256
ramie-clip,max_delays_ns,8.333
ramie-clip,multicycles,2
ramie-clip,period_ns,8.333
ramie-clip,power_mw,24.3139
ramie-clip,setup_slack_ns,-0.175235
ramie-clip,synth_cells,35316
ramie-clip,timed_endpoints,35837
ramie-clip,wire_length_um,2.35462e+06
ramie-trig,bench_latency_samples,11.5
ramie-trig,bench_latency_spread_samples,0
ramie-trig,bench_reflectors,6
ramie-trig,bench_throughput_msps,40.002
ramie-trig,bench_update_cycles,41
ramie-trig,bench_workload_clipped,1
ramie-trig,cell_area_um2,792670
ramie-trig,core_area_um2,2.61779e+06
ramie-trig,die_area_um2,5.2808e+06
ramie-trig,excepted_endpoints,12652
ramie-trig,exceptions,22
ramie-trig,hold_slack_ns,-0.089255
ramie-trig,max_delays_ns,8.333
ramie-trig,multicycles,2
ramie-trig,period_ns,8.333
ramie-trig,power_mw,24.3196
ramie-trig,setup_slack_ns,-0.175234
ramie-trig,synth_cells,35344
ramie-trig,timed_endpoints,35841
ramie-trig,wire_length_um,2.36434e+06
ramie9,bench_latency_samples,11.5
ramie9,bench_latency_spread_samples,0
ramie9,bench_reflectors,9
ramie9,bench_throughput_msps,40.002
ramie9,bench_update_cycles,50
ramie9,bench_workload_clipped,1
ramie9,cell_area_um2,1.08365e+06
ramie9,core_area_um2,3.53748e+06
ramie9,die_area_um2,6.56384e+06
ramie9,excepted_endpoints,16488
ramie9,exceptions,22
ramie9,hold_slack_ns,-0.061423
ramie9,max_delays_ns,8.333
ramie9,multicycles,2
ramie9,period_ns,8.333
ramie9,power_mw,29.1669
ramie9,setup_slack_ns,-0.193459
ramie9,synth_cells,47695
ramie9,timed_endpoints,47723
ramie9,wire_length_um,3.38357e+06
