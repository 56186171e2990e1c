Runs
====

Every row is one run of the flow from an empty build folder or a changed input. Slack is
the worst setup slack in ns at the slow corner, from ``make timing`` or
``make build/flow/reports/STAGE_timing.rpt`` (each mode read as sign-off reads it), or
from the stage's own report for the rows cts-a069a19, cts-booth and cts-tree1. Area is
the standard-cell area after the stage, without fill cells. Hold is judged only once
clocks are propagated, and overflow and DRC only after routing.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 14 10 12 10 14 14

   * - run
     - RTL
     - stage reached
     - core_clk WNS func / shift
     - worst WNS, func
     - TNS, func
     - hold
     - overflow, DRC
     - cell area (um2)
     - record
   * - place-a069a19
     - a069a19
     - place
     - -0.039 / 31.628
     - -5.200 (dac_clk)
     - -66.5
     - not timed
     - not routed
     - 740,803 (59.9%)
     - :doc:`place_a069a19`
   * - cts-a069a19
     - a069a19
     - cts (first tree)
     - -0.549 / not run
     - -5.315 (dac_clk)
     - not reported
     - open, 4,212 endpoints
     - not routed
     - 839,469 (64.2%)
     - :doc:`place_a069a19`
   * - place-booth
     - a069a19
     - place
     - 0.031 / 31.698
     - -4.836 (dac_clk)
     - -64.9
     - not timed
     - not routed
     - 713,994 (58.7%)
     - :doc:`place_booth`
   * - cts-booth
     - a069a19
     - cts (first tree)
     - -0.624 / not run
     - -5.073 (dac_clk)
     - not reported
     - open, 3,518 endpoints
     - not routed
     - 817,193 (63.2%)
     - :doc:`place_booth`
   * - checks-a069a19
     - a069a19
     - global_place
     - planted faults
     -
     -
     -
     -
     -
     - :doc:`flow_checks`
   * - cts-tree1
     - a069a19 with Booth
     - cts (trunk and stock tree)
     - -0.682 / not run
     - -4.643 (dac_clk)
     - not reported
     - open after 1,510 buffers (RSZ-0064)
     - not routed
     - 835,700 (56.7%)
     - :doc:`route_1614`
   * - place-1614
     - b70c1bb
     - place
     - -0.413 / 23.933
     - -5.476 (dac_clk)
     - -68.3
     - not timed
     - not routed
     - 716,093 (52.0%)
     - :doc:`route_1614`
   * - cts-1614
     - b70c1bb
     - cts
     - -0.773 / 20.257
     - -4.953 (dac_clk)
     - -64.5
     - core_clk -0.118 (fast), adc_clk shift -0.177
     - not routed
     - 820,470 (56.0%)
     - :doc:`route_1614`
   * - grt-1614
     - b70c1bb
     - grt
     - -3.185 / 20.226
     - -4.608 (dac_clk)
     - -127.7
     - core_clk -0.089 (fast)
     - 0 overflow, not routed
     - 821,907 (56.0%)
     - :doc:`route_1614`
   * - route-1614
     - b70c1bb
     - route, fill, GDS, views
     - 0.040 / 22.268
     - -3.944 (dac_clk)
     - -55.1
     - core_clk -0.404 (slow), -0.222 (fast)
     - 0 overflow, 0 router violations, 0 antennas
     - 822,054 (56.0%)
     - :doc:`route_1614`
   * - signoff-1614
     - b70c1bb
     - whole ``signoff run`` on route-1614
     - -3.594 / 0.755
     - -3.594 (core_clk)
     - not reported
     - -1.097 (dac_d, slow), core_clk -0.253 (slow), -0.123 (fast)
     - 0 router violations, 19 DRC (density)
     - 822,054 (56.0%)
     - :doc:`signoff_route1614`
   * - cts-trials
     - 2842cc1
     - clock tree, seven trials from one placement
     - core_clk skew 0.611 to 1.315 ns
     -
     -
     -
     - not routed
     -
     - :doc:`route_2`
   * - place-2
     - 2842cc1
     - place
     - 0.006 / not run
     - 0.006 (core_clk)
     - not reported
     - not timed
     - not routed
     - 710,997 (51.8%)
     - :doc:`route_2`
   * - cts-2
     - 2842cc1
     - cts
     - -0.100 / not run
     - -0.100 (core_clk)
     - not reported
     - repaired, 438 buffers
     - not routed
     - 811,043 (55.6%)
     - :doc:`route_2`
   * - grt-2
     - 2842cc1
     - grt with repair
     - -1.849 / not run
     - -1.849 (core_clk)
     - -13.9
     - +0.051 (74 buffers)
     - 0 overflow, not routed
     - 817,415 (55.9%)
     - :doc:`route_2`
   * - route-2
     - 2842cc1
     - route, fill, GDS, views
     - -1.655 / not run
     - -5.419 (dac_clk)
     - -77.0
     - -4.392
     - 0 overflow, 0 router violations, 1 antenna
     - 817,415 (55.9%)
     - :doc:`route_2`
   * - eco-2
     - 2842cc1
     - eco on route-2, failed in detailed route (DRT-1010)
     - -0.125 / not run
     - -0.125 (core_clk)
     - -0.6
     - +0.050 (62 buffers)
     - not routed
     - not written
     - :doc:`route_2`
   * - signoff-2
     - 2842cc1
     - whole ``signoff run`` on route-2
     - -1.682 / 1.081
     - -1.682 (core_clk)
     - not reported
     - -0.208 (dac_d, slow), core_clk -0.021 (fast)
     - 0 router violations, 15 density items
     - 817,415 (55.9%)
     - :doc:`signoff_route2`
   * - fill-2
     - 2842cc1
     - ``signoff run --only drc`` and ``--only lvs`` on route-2 with the fill of 534b66a
     -
     -
     -
     -
     - 0 DRC items (15 with the old fill), LVS clean
     -
     - :doc:`fill_density`
   * - route-3
     - 2842cc1
     - route, with antenna rounds until clean
     - -1.570 / not run
     - -5.422 (dac_clk)
     - -76.9
     - not read
     - 0 overflow, 0 router violations, 0 antennas in the flow's check
     - 817,556 (55.9%)
     - :doc:`route_3`
   * - eco-3 round 1
     - 2842cc1
     - eco_1 on route-3, every signal net routed again
     - -0.350 / not run
     - -5.421 (dac_clk)
     - -74.8
     - +0.050 in repair (62 buffers)
     - 0 router violations, 0 antennas in the flow's check
     - 817,630 (55.9%)
     - :doc:`route_3`
   * - eco-3 round 2
     - 2842cc1
     - eco_2, fill, seal ring, GDS
     - -0.141 / +1.070
     - -5.421 (dac_clk)
     - -74.1
     - core_clk +0.043 (fast)
     - 0 router violations, 0 antennas in the flow's check
     - 817,775 (55.9%)
     - :doc:`route_3`
   * - signoff-3
     - 2842cc1
     - whole ``signoff run --record`` on route-3
     - -0.148 / +1.081
     - -1.232 (dac_d, slow)
     - not reported
     - -0.207 (dac_d, slow), core_clk +0.039 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean
     - 817,775 (55.9%)
     - :doc:`signoff_route3`
   * - eco-3 round 3, trial
     - 2842cc1
     - a third eco round with SRAM-pin buffers on a copy of route-3, judged by ``signoff run --only electrical,slack,clocks``
     - -0.119 / not run
     - -1.231 (dac_d, slow)
     - not reported
     - -0.208 (dac_d, slow)
     - 2 SRAM pins over their slew limit (9 and one capacitance pin before)
     - not counted
     - :doc:`signoff_route3`
   * - place-sram-fanout, trial
     - 970897e
     - grt, SRAM input buffers and reset and test trees, 4 threads
     - -0.968 / not run
     - not read
     - not reported
     - not timed
     - worst SRAM input slew 0.208 ns at grt (0.590 in route-3)
     - 844,171 (56.8%) at grt
     - :doc:`place_sram_fanout`
   * - dac-attempt-1, trial
     - 2842cc1
     - a buffer in front of each DAC pad, ECO on route-3, ``signoff run --only timing``
     - -0.148 / not run
     - -0.822 (dac_d, slow)
     - not reported
     - +0.198 (dac_d, slow)
     - not checked
     - not counted
     - :doc:`dac_window`
   * - dac-attempt-2, trial
     - 2842cc1
     - the port registers on a clock branch of their own, ECO on route-3
     - -0.148 / not run
     - -0.519 (dac_d, slow)
     - not reported
     - +0.198 (dac_d, slow), scan link -0.007 (fast)
     - not checked, adc_clk port skew 0.951 ns
     - not counted
     - :doc:`dac_window`
   * - dac-attempt-3, trial
     - 2842cc1
     - a delay for each dac_clk edge, ECO on route-3
     - -0.148 / not run
     - -0.173 (dac_d, slow), -0.201 (typical)
     - not reported
     - -0.069 (dac_d, slow)
     - not checked, adc_clk port skew 0.951 ns
     - not counted
     - :doc:`dac_window`
   * - dac-attempt-3 with falling root, trial
     - 2842cc1
     - the kept ``flow/dac_port.tcl`` on a copy of route-3, 6 threads
     - -0.148 / not run
     - -0.196 (dac_d, typical), -0.167 (slow)
     - not reported
     - -0.073 (dac_d, slow)
     - clocks check passes
     - not counted
     - :doc:`dac_window`
   * - route-4 place
     - c5f6981
     - place, with SRAM input buffers and reset and test trees
     - -0.012 / not run
     - not read
     - not reported
     - not timed
     - not routed
     - 720,819 (52.1%)
     - :doc:`route_4`
   * - route-4 grt
     - c5f6981
     - cts with the 0.1 ns clone threshold, grt with sizing-only setup repair
     - -0.751 / not run
     - -5.374 (dac_clk, both corners in one session)
     - not reported
     - not read
     - 0 overflow
     - 832,329 (56.2%)
     - :doc:`route_4`
   * - route-4 route and dac_port
     - c5f6981
     - route with antenna rounds, then the DAC port rebuilt
     - +0.076 / not run (eco_1's extraction of dac_port)
     - -4.598 (dac_clk, both corners in one session)
     - not reported
     - not read
     - 0 router violations, 0 antennas in the flow's check
     - 833,372 (56.4%)
     - :doc:`route_4`
   * - route-4 eco and open_nets
     - c5f6981
     - eco_1, eco_2 (every signal net routed again), one unrouted net routed, fill, seal ring, GDS
     - +0.016 after eco_1 / not run
     - not read
     - not reported
     - 62 hold buffers in the two rounds
     - 0 router violations, 0 antennas in the flow's check
     - 834,825 (56.4%)
     - :doc:`route_4`
   * - signoff-4
     - c5f6981
     - whole ``signoff run --record`` on route-4, SIGNOFF OPEN
     - +0.070 / +0.828
     - -0.171 (dac_d, typical), -0.105 (slow)
     - not reported
     - -0.117 (dac_d, slow), core_clk +0.021 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean; 2 pins over the 2.5 ns slew limit
     - 834,825 (56.4%)
     - :doc:`signoff_route4`
   * - route-5
     - c5f6981
     - release build from an empty folder on a clean clone of ac94175, to GDS and views
     - +0.014 after eco_1 / not run
     - not read
     - not reported
     - 66 hold buffers in the two rounds
     - 0 router violations, no open net
     - 834,767 (56.4%)
     - :doc:`route_5`
   * - signoff-5
     - c5f6981
     - release run ``make signoff SIGNOFF_ARGS=--record`` at 6010dc3 on route-5, SIGNOFF OPEN
     - +0.024 / +0.696
     - -0.164 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.124 (dac_d, slow), core_clk +0.014 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean; 1 pin at 301.2 fF against 300 fF
     - 834,767 (56.4%)
     - :doc:`signoff_route5`
   * - cap20
     - c5f6981
     - trial: route-5's stages from eco_1 rerun with a 20% capacitance margin, judged by ``--only electrical,slack``
     - +0.055 (sign-off) / not run
     - -0.176 (dac_d, typical)
     - not reported
     - -0.101 (dac_d, slow), core_clk +0.019 (fast)
     - electrical clean; DRC and LVS not run
     - 834,845 (56.4%)
     - :doc:`eco_cap_margin`
   * - route-6
     - c5f6981
     - build from an empty folder on a clean clone of 4414faf (eco rounds with a 20% capacitance margin), to GDS and views
     - +0.096 after eco_1 / not run
     - not read
     - not reported
     - 65 hold buffers in the two rounds
     - 0 router violations, no open net
     - 835,148 (56.4%)
     - :doc:`route_6`
   * - pre6
     - c5f6981
     - ``signoff run --only electrical,slack`` on route-6's final database, before signoff-6
     - +0.092 / +0.787
     - -0.169 (dac_d, typical), -0.107 (slow)
     - not reported
     - -0.118 (dac_d, slow), core_clk +0.032 (fast)
     - electrical clean
     - 835,148 (56.4%)
     - :doc:`route_6`
   * - signoff-6
     - c5f6981
     - whole ``make signoff SIGNOFF_ARGS=--record`` at f05431d on route-6, SIGNOFF OPEN (slack only)
     - +0.092 / +0.787
     - -0.169 (dac_d, typical), -0.107 (slow)
     - not reported
     - -0.118 (dac_d, slow), core_clk +0.032 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 835,148 (56.4%)
     - :doc:`signoff_route6`
   * - clip-t1 to clip-t3
     - c5f6981 with eco/clip_rtl.patch
     - ECO 1 trials on route-6's final database (``runs/eco_clip.rst``): DRT-1010 after extraction, a read-path gate placed away from its path (-0.148 ns), four pins at a fanout of 9
     - +0.092 / not read (clip-t2, ``--only``)
     - -0.107 (dac_d)
     - not reported
     - -0.118 (dac_d, slow)
     - 0 router violations
     - 835,148 and 13 cells
     - :doc:`eco_clip`
   * - clip-r6, signoff-clip-r6
     - c5f6981 with eco/clip_rtl.patch
     - ``make signoff-clip SIGNOFF_ARGS=--record`` at 067923c on route-6: ECO in one round, GDS, views; SIGNOFF FAIL (slack at the DAC pins, not yet listed for ramie-clip, and nets_rerouted 79 over 70)
     - +0.093 / +0.786
     - -0.169 (dac_d, typical), -0.103 (slow)
     - not reported
     - -0.118 (dac_d, slow), core_clk +0.033 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 13 cells added, 0 moved or removed
     - :doc:`eco_clip`
   * - route-7, signoff-7
     - c5f6981
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean clone of 023767c, release build to GDS and views; SIGNOFF OPEN (slack only)
     - +0.059 / +0.825
     - -0.168 (dac_d, typical), -0.103 (slow)
     - not reported
     - -0.121 (dac_d, slow), core_clk +0.025 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 834,840
     - :doc:`eco_clip`
   * - clip-7, signoff-clip-7
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-7; SIGNOFF FAIL under the configuration it read (DAC window not yet listed for ramie-clip, nets_rerouted 72 over 70)
     - +0.059 / +0.824
     - -0.170 (dac_d, typical), -0.103 (slow)
     - not reported
     - -0.118 (dac_d, slow), core_clk +0.025 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 13 cells and 6 antenna diodes added, 0 moved or removed
     - :doc:`eco_clip`
   * - route-8, signoff-8
     - c5f6981
     - ``make -j2 signoff SIGNOFF_ARGS=--record`` on a clean clone of d6df315, release build to GDS and views; SIGNOFF OPEN (slack only)
     - +0.093 / +0.848
     - -0.168 (dac_d, typical), -0.105 (slow)
     - not reported
     - -0.113 (dac_d, slow), core_clk +0.024 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 834,842
     - :doc:`eco_clip`
   * - clip-8, signoff-clip-8
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-8; SIGNOFF OPEN (slack only), frozen and goals pass
     - +0.093 / +0.848
     - -0.168 (dac_d, typical), -0.104 (slow)
     - not reported
     - -0.113 (dac_d, slow), core_clk +0.025 (fast)
     - 0 router violations, 0 DRC items, 0 antennas, LVS clean, electrical clean
     - 13 cells added, 0 moved or removed, 83 nets rerouted
     - :doc:`eco_clip`
   * - route-10, signoff-10 (not finished)
     - c5f6981
     - ``make -j2 THREADS=7`` to views on a clean clone of 5d41e93, then ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` at eb6ad3e; release 1.3's base, stopped before DRC and LVS ended
     - +0.032 / +1.852
     - -0.161 (dac_d, typical), -0.082 (slow)
     - not reported
     - -0.104 (dac_d, slow), adc_d -0.050 (shift, slow), core_clk +0.043 (fast)
     - routing clean; DRC, LVS not finished
     - 789,422; 24.488 mW
     - :doc:`release_13`
   * - clip-10, signoff-clip-10 (not finished)
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-10; routing fails on two open core_clk trunk nets
     - +0.027 / +1.852
     - -0.158 (dac_d, typical), -0.076 (slow)
     - not reported
     - -0.106 (dac_d, slow), adc_d -0.050 (shift, slow), core_clk +0.043 (fast)
     - 2 open nets, 2 Metal3 min-area items; DRC, LVS not finished
     - 789,656; 24.497 mW; 15 cells added
     - :doc:`release_13`
   * - route-11, signoff-11
     - c5f6981
     - ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of 9f2ce76 (hold repair against both modes' input hold)
     - -0.018 / +21.291
     - -0.162 (dac_d, typical), -0.084 (slow)
     - not reported
     - -0.100 (dac_d, slow), core_clk +0.042 (fast), adc_clk +0.286 (shift, slow)
     - routing clean, DRC clean, LVS 27 of 27; electrical fails (301.5 fF, one core_clk path); clock check fails (3.771 ns, 1.242 ns skew)
     - 7.8961e+05; 24.492 mW
     - :doc:`release_13`
   * - clip-11, signoff-clip-11
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-11, with 9f2ce76's ECO stage
     - -0.032 / +21.308
     - -0.162 (dac_d, typical), -0.083 (slow)
     - not reported
     - -0.101 (dac_d, slow), core_clk +0.041 (fast)
     - core_clk_trunk_9_net open, 2 Metal3 min-area markers (routing, DRC, LVS 26 of 27)
     - 7.8986e+05; 24.504 mW
     - :doc:`release_13`
   * - route-12, signoff-12
     - c5f6981
     - ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of 3097f12, stopped at eco_1 and continued at 86d93e1
     - +0.165 / +21.290
     - -0.168 (dac_d, typical), -0.093 (slow)
     - not reported
     - -0.089 (dac_d, slow), core_clk +0.044 (fast)
     - routing, DRC clean, LVS 27 of 27; electrical fails (fanout15463 at 360.4 fF); checks 7 of 7
     - 7.8976e+05; 24.489 mW
     - :doc:`release_13`
   * - clip-12, signoff-clip-12
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-12 (16 cells added, 44 nets routed)
     - +0.166 / +21.288
     - -0.165 (dac_d, typical), -0.088 (slow)
     - not reported
     - -0.094 (dac_d, slow), core_clk +0.043 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5; electrical fails (fanout15463 at 360.8 fF); power goal fails; checks 7 of 7
     - 24.507 mW
     - :doc:`release_13`
   * - route-13, signoff-13
     - c5f6981
     - trial of 3a7dd68: eco rounds onward again on a copy of route-12's build folder, then ``make -j2 THREADS=7 signoff``; SIGNOFF OPEN
     - +0.132 / +21.291
     - -0.170 (dac_d, typical), -0.098 (slow)
     - not reported
     - -0.086 (dac_d, slow), core_clk +0.043 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 7 of 7
     - 7.8974e+05; 24.492 mW
     - :doc:`release_13`
   * - clip-13, signoff-clip-13
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same trial on route-13 (17 cells added, 44 nets routed); SIGNOFF FAIL on the power goal
     - not read
     - not read
     - not reported
     - -0.091 (dac_d, slow)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5, electrical clean; checks 7 of 7
     - 7.8999e+05; 24.511 mW
     - :doc:`release_13`
   * - route-14, signoff-14
     - c5f6981
     - ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of cdc6d83 (dummy loads as inverters); release 1.3's release run, SIGNOFF OPEN
     - +0.073 / +21.274
     - -0.170 (dac_d, typical), -0.099 (slow)
     - not reported
     - -0.105 (dac_d, slow), core_clk +0.033 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 7 of 7
     - 788,103; 23.584 mW
     - :doc:`release_13`
   * - clip-14, signoff-clip-14
     - c5f6981 with eco/clip_rtl.patch
     - the ECO of the same run on route-14 (15 cells added, 44 nets routed); SIGNOFF OPEN
     - +0.062 / +21.273
     - -0.167 (dac_d, typical), -0.099 (slow)
     - not reported
     - -0.109 (dac_d, slow), core_clk +0.033 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5, electrical clean; checks 7 of 7
     - 788,337; 23.602 mW
     - :doc:`release_13`
   * - repeat-14
     - c5f6981
     - ``make THREADS=7 route`` on a second clean clone of cdc6d83, beside route-14
     - not read
     - not read
     - not reported
     - not read
     - route.odb equal to route-14's
     - not read
     - :doc:`repeatability`
   * - route-15
     - c5f6981
     - this session's first base with spares, in the work tree's build folder; sign-off (some checks) found a tree buffer at 9 loads
     - not read
     - -0.170 (dac_d)
     - not reported
     - -0.091 (dac_d)
     - routing, LVS 27 of 27, equivalence pass; fanout 1 pin over
     - 796,964; 24.231 mW
     - :doc:`release_14`
   * - clip-15
     - c5f6981 with eco/clip_rtl.patch
     - ECO 1 on route-15, the start of ECO 2's three routing attempts
     - not read
     - not read
     - not reported
     - not read
     - not read
     - not read
     - :doc:`eco_trig`
   * - route-16, signoff-16
     - c5f6981
     - ``make -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of 04302fc; release 1.4's release run, SIGNOFF OPEN
     - +0.232 / +21.285
     - -0.173 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.095 (dac_d, slow), core_clk +0.051 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 6 of 7 (core_clk skew 0.626 ns)
     - 796,685; 24.233 mW
     - :doc:`release_14`
   * - clip-16, signoff-clip-16
     - c5f6981 with eco/clip_rtl.patch
     - ECO 1 of the same run (13 cells added, 57 nets routed); SIGNOFF OPEN
     - +0.232 / +21.284
     - -0.172 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.097 (dac_d, slow), core_clk +0.051 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5, electrical clean; checks 6 of 7
     - 796,908; 24.251 mW
     - :doc:`release_14`
   * - trig-16, signoff-trig-16
     - c5f6981 with both ECO patches
     - ECO 2 on clip-16 at 86a3ad0 (40 spare gates, 1 spare register, 118 nets); SIGNOFF FAIL
     - -1.214 / +21.283
     - -1.214 (core_clk)
     - not reported
     - -0.097 (dac_d, slow), core_clk +0.051 (fast)
     - routing, DRC clean, LVS 27 of 27; fanout 1 pin over; Metal5 and Via4 changed on 1 net; checks 6 of 7
     - 796,908; 24.259 mW
     - :doc:`eco_trig`
   * - trig-16b
     - c5f6981 with both ECO patches
     - ECO 2 again at efedcb7 (spares nearer their logic)
     - -0.272 (flow's extraction)
     - not read
     - not reported
     - not read
     - not read
     - 796,908
     - :doc:`eco_trig`
   * - trig-16c, signoff-trig-c
     - c5f6981 with both ECO patches
     - ECO 2 again at e44ad95 (nand2 as inverter, full nets through a spare buffer)
     - +0.232 / +21.282
     - -0.172 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.097 (dac_d, slow), core_clk +0.051 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; frozen open at 2 nets; goals fail (cells_removed 1); 117 nets; checks 6 of 7
     - 796,908; 24.259 mW
     - :doc:`eco_trig`
   * - trig-16d
     - c5f6981 with both ECO patches
     - ECO 2 again at b13b42c (the spare register's reset through a spare buffer); some sign-off checks
     - +0.232 / not read
     - -0.172 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.097 (dac_d, slow), core_clk +0.051 (fast)
     - routing, antenna, electrical, equivalence pass; frozen open at 1 net (Metal5, Via4); 118 nets; DRC, LVS and checks not run
     - 796,908
     - :doc:`eco_trig`
   * - trig-16e, signoff-trig-e
     - c5f6981 with both ECO patches
     - ECO 2 again at 09cf413 (no spare tie left open), 8 threads; some sign-off checks
     - +0.232 / not read
     - -0.167 (dac_d, fast), -0.114 (slow)
     - not reported
     - -0.097 (dac_d, slow), core_clk +0.051 (fast)
     - routing, antenna, electrical, structure pass; frozen open at 1 net; 0 cells removed; 118 nets; checks 6 of 7; DRC and LVS not run
     - 796,908
     - :doc:`eco_trig`
   * - repeat-16
     - c5f6981 and both ECO patches
     - the base, ECO 1 and ECO 2 of the same inputs in the work tree's build folder, beside route-16
     - not read
     - not read
     - not reported
     - not read
     - 18 stage databases equal to route-16's, clip-16's and trig-16's
     - not read
     - :doc:`release_14`
   * - route-17, signoff-17
     - c5f6981
     - ``make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of 4b68155 (clock gate copies by side of each SRAM); SIGNOFF OPEN
     - +0.261 / +21.307
     - -0.181 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.086 (dac_d, slow), core_clk +0.052 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 7 of 7 (core_clk skew 0.470 ns)
     - 792,739; 24.294 mW
     - :doc:`release_14`
   * - clip-17, trig-17
     - c5f6981 with one and both ECO patches
     - ECO 1 and ECO 2 of the same run; ramie-clip SIGNOFF OPEN, ramie-trig SIGNOFF FAIL at frozen only (two pending rows no longer needed)
     - +0.261 / +21.300
     - -0.176 (dac_d, typical), -0.106 (slow)
     - not reported
     - -0.094 (dac_d, slow), core_clk +0.051 (fast)
     - frozen layers held (Metal5 unchanged); 0 cells added, moved, removed; 122 nets; checks 7 of 7
     - 792,962; 24.319 mW
     - :doc:`eco_trig`
   * - repeat-17
     - c5f6981 and both ECO patches
     - ``make THREADS=7 trig`` on a second clean clone of 4b68155, beside route-17
     - not read
     - not read
     - not reported
     - not read
     - 18 stage databases equal to route-17's, clip-17's and trig-17's, and to route-18's
     - not read
     - :doc:`release_14`
   * - route-18, signoff-18
     - c5f6981
     - ``make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of c52f74a; release 1.4's release run, SIGNOFF OPEN
     - +0.261 / +21.307
     - -0.181 (dac_d, typical), -0.114 (slow)
     - not reported
     - -0.086 (dac_d, slow), core_clk +0.052 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 7 of 7 (core_clk skew 0.470 ns)
     - 792,739; 24.294 mW
     - :doc:`release_14`
   * - clip-18, signoff-clip-18
     - c5f6981 with eco/clip_rtl.patch
     - ECO 1 of the same run (13 cells added, 58 nets rerouted); SIGNOFF OPEN
     - +0.261 / +21.301
     - -0.176 (dac_d, typical), -0.106 (slow)
     - not reported
     - -0.094 (dac_d, slow), core_clk +0.052 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5, electrical clean; checks 7 of 7
     - 792,962; 24.311 mW
     - :doc:`release_14`
   * - trig-18, signoff-trig-18
     - c5f6981 with both ECO patches
     - ECO 2 of the same run (40 spare gates, 1 spare buffer, 1 spare register, 122 nets); SIGNOFF OPEN
     - +0.261 / +21.300
     - -0.176 (dac_d, typical), -0.106 (slow)
     - not reported
     - -0.094 (dac_d, slow), core_clk +0.051 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 12 of 12, electrical clean; 0 cells added, moved, removed; checks 7 of 7
     - 792,962; 24.319 mW
     - :doc:`eco_trig`
   * - stitch-delay
     - route-18's stage databases up to global placement with the ADC capture scan links' delay cells
     - final database, sign-off's timing group
     - not reported
     - DAC window only (pending)
     - not reported
     - adc_clk +0.078 (fast), capture scan link +0.318 (fast)
     - not reported
     - not reported
     - :doc:`adc_hold`
   * - route-19, signoff-19
     - c5f6981, flow of a0c2147 (capture scan link delay cells)
     - final; SIGNOFF FAIL on record only (release 1.4's row), slack open only at the DAC window
     - +0.272 / not reported
     - -0.181 (dac_d, typical), -0.116 (slow)
     - not reported
     - -0.078 (dac_d, slow), core_clk +0.046 (fast), adc_clk +0.078 (fast)
     - routing, DRC, LVS pass; checks 7 of 7 (core_clk skew 0.454 ns)
     - 792,441; 24.299 mW
     - :doc:`adc_hold`
   * - ramie9-t1
     - the derivative's sources (both ECO patches, LANES = 3) of this release's work
     - clock stage, five probes of the trunk on the placed database; not routed
     - +0.062 at placement (ideal clocks)
     - not timed after the tree
     - not reported
     - not timed
     - not routed (placer's estimate: overflow 502)
     - 966,551 at global placement (52.0%)
     - :doc:`ramie9_trials`
   * - ramie9-t2, signoff-ramie9-t2
     - the derivative's sources at 7a2b806
     - final database, GDS and views; sign-off and the project's checks run by hand
     - -0.035 (3 endpoints) / +1.713
     - -0.190 (dac_d, typical), -0.146 (slow)
     - not reported
     - -0.055 (dac_d, slow), core_clk +0.051 (fast), adc_clk +0.045 (fast)
     - 0 overflow; routing clean, LVS 24 of 24; checks 6 of 7 (ADC lane table)
     - see the record
     - :doc:`ramie9_trials`

   * - route-20, signoff-20
     - c5f6981, flow of 893774b
     - ``make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone of 893774b; release 1.5's release run, SIGNOFF OPEN
     - +0.272 / +21.309
     - -0.181 (dac_d, typical), -0.116 (slow)
     - not reported
     - -0.078 (dac_d, slow), core_clk +0.046 (fast), adc_clk +0.078 (fast)
     - routing, DRC clean, LVS 27 of 27, electrical clean; checks 7 of 7 (core_clk skew 0.454 ns)
     - 792,441; 24.299 mW
     - :doc:`release_15`
   * - clip-20, signoff-clip-20
     - c5f6981 with eco/clip_rtl.patch
     - ECO 1 of the same run (13 cells added, 58 nets rerouted); SIGNOFF OPEN
     - +0.264 / +21.308
     - -0.175 (dac_d, typical), -0.106 (slow)
     - not reported
     - -0.089 (dac_d, slow), core_clk +0.045 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 5 of 5, electrical clean; checks 7 of 7
     - 792,670; 24.314 mW
     - :doc:`release_15`
   * - trig-20
     - c5f6981 with both ECO patches
     - ECO 2 of the same run; stopped by its check of nets above Metal4 (``u_core/net11596``)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - :doc:`release_15`
   * - ramie9-20
     - the derivative's sources of 893774b
     - the derivative in the same run; stopped in eco_2, its 24 ADC lane delay cells without supply nets
     - -0.394 at dac_port (extracted)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - :doc:`release_15`
   * - trig-20b, signoff-trig-20b
     - c5f6981 with both ECO patches
     - ECO 2 built again in the release clone with flow/trig_eco.tcl of 7759b28 (40 spare gates, 2 spare buffers, 1 spare register, 120 nets); SIGNOFF OPEN
     - +0.255 / +21.308
     - -0.175 (dac_d, typical), -0.106 (slow)
     - not reported
     - -0.089 (dac_d, slow), core_clk +0.045 (fast)
     - routing, DRC clean, LVS 27 of 27, frozen 12 of 12, electrical clean; 0 cells added, moved, removed; checks 7 of 7
     - 792,670; 24.320 mW
     - :doc:`release_15`
   * - ramie9-21, signoff-ramie9-21
     - the derivative's sources, flow of b83df92
     - ``make THREADS=7 signoff-ramie9 SIGNOFF_ARGS=--record`` in a clone seeded with ramie9-20's stages; SIGNOFF OPEN
     - -0.167 (4 endpoints) / +1.725
     - -0.194 (dac_d, typical), -0.153 (slow)
     - not reported
     - -0.061 (dac_d, slow), core_clk +0.057 (fast), adc_clk +0.051 (fast)
     - routing, DRC clean, LVS 24 of 24; parasitics open on one tie net (tool:); checks 7 of 7 (core_clk skew 0.544 ns)
     - 1,083,650; 29.167 mW
     - :doc:`release_15`

Runs that are not flow runs have records of their own: the reset tree's growth between
signoff-5 and signoff-6 (:doc:`reset_tree`), the proofs of the mutant survivors
prove-mutants-1 to -5 (:doc:`mutant_proofs`), the bench run that adds ``test=interpolation`` and its fault runs (:doc:`interpolation`), flow against sign-off slack on clip-14 (:doc:`flow_signoff_slack`), the adc_clk hold path at fast (:doc:`adc_hold`), and the antenna deck without diode credit on
route-8 and clip-8, antenna-8, and its runs on clip-12, on route-14 and clip-14 and on trig-18 (:doc:`antenna_strict`).
