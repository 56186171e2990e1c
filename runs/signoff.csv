name,figure,value
ramie,bench_latency_samples,11.5
ramie,bench_latency_spread_samples,0
ramie,bench_reflectors,6
ramie,bench_throughput_msps,40.002
ramie,bench_update_cycles,41
ramie,cell_area_um2,792739
ramie,core_area_um2,2.61779e+06
ramie,die_area_um2,5.2808e+06
ramie,excepted_endpoints,12652
ramie,exceptions,22
ramie,hold_slack_ns,-0.085989
ramie,max_delays_ns,8.333
ramie,multicycles,2
ramie,period_ns,8.333
ramie,power_mw,24.2942
ramie,setup_slack_ns,-0.180699
ramie,synth_cells,35299
ramie,timed_endpoints,35828
ramie,wire_length_um,2.35047e+06
ramie-clip,bench_latency_samples,11.5
ramie-clip,bench_latency_spread_samples,0
ramie-clip,bench_reflectors,6
ramie-clip,bench_throughput_msps,40.002
ramie-clip,bench_update_cycles,41
ramie-clip,bench_workload_clipped,1
ramie-clip,cell_area_um2,792962
ramie-clip,core_area_um2,2.61779e+06
ramie-clip,die_area_um2,5.2808e+06
ramie-clip,excepted_endpoints,12656
ramie-clip,exceptions,22
ramie-clip,hold_slack_ns,-0.094114
ramie-clip,max_delays_ns,8.333
ramie-clip,multicycles,2
ramie-clip,period_ns,8.333
ramie-clip,power_mw,24.3113
ramie-clip,setup_slack_ns,-0.176122
ramie-clip,synth_cells,35316
ramie-clip,timed_endpoints,35840
ramie-clip,wire_length_um,2.35419e+06
ramie-trig,bench_latency_samples,11.5
ramie-trig,bench_latency_spread_samples,0
ramie-trig,bench_reflectors,6
ramie-trig,bench_throughput_msps,40.002
ramie-trig,bench_update_cycles,41
ramie-trig,bench_workload_clipped,1
ramie-trig,cell_area_um2,792962
ramie-trig,core_area_um2,2.61779e+06
ramie-trig,die_area_um2,5.2808e+06
ramie-trig,excepted_endpoints,12658
ramie-trig,exceptions,22
ramie-trig,hold_slack_ns,-0.094114
ramie-trig,max_delays_ns,8.333
ramie-trig,multicycles,2
ramie-trig,period_ns,8.333
ramie-trig,power_mw,24.3194
ramie-trig,setup_slack_ns,-0.176122
ramie-trig,synth_cells,35344
ramie-trig,timed_endpoints,35844
ramie-trig,wire_length_um,2.36352e+06
