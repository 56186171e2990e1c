Release run of release 1.5 (route-20, clip-20, trig-20b, ramie9-21)
===================================================================

Release 1.5 adds the derivative ``ramie9`` (*Ramie plan*, Nine-reflector derivative) and
rebuilds release 1.4's product on the base with delay cells on the ADC capture scan links
(:doc:`adc_hold`). The base and ECO 1 come from one release run; ECO 2 and the derivative
each stopped there on a fault of the flow, which was mended, and were then built again as
described below.

How the runs were made
----------------------

The release run is ``make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone
of 893774b with an empty build folder. It built the base (route-20) and ECO 1 on its final
database (clip-20), and ran the sign-off command and the project's checks on both
(signoff-20 for ``ramie``, signoff-clip-20 for ``ramie-clip``).

- ECO 2 (trig-20) stopped in its spare stage, as its check of nets above Metal4 is meant to
  (:doc:`eco_trig`). On clip-20 the cut gave input A of ``trig_gate_11`` to
  ``u_core/net11596`` again, which has Metal5 and Via4, and every buffered copy without
  such wiring was full::

    above Metal4: rerouted u_core/net11596, pin spare_33_nand2_0/A joins, no buffered copy with a load to spare

  From 7759b28 such an input reads a spare buffer that takes one load of the nearest full
  copy without wiring above Metal4, as a full net already did. ECO 2 was then built again
  in the same clone with ``flow/trig_eco.tcl`` of 7759b28 and every other file of 893774b
  (trig-20b, ``make THREADS=7 trig`` and ``make -k THREADS=7 signoff-trig
  SIGNOFF_ARGS=--record``)::

    above Metal4: held u_core/net11596, pin spare_33_nand2_0/A moved behind a spare buffer on the full copy u_core/u_regs/net11595
    above Metal4: 2 nets with pins of the change, 0 of them rerouted

- The derivative (ramie9-20) was stopped in its second eco round. Its tree stage puts an
  ``sg13g2_dlygate4sd3_1`` in front of every ADC capture register, marked dont_touch, and
  the log of each later stage read ``[WARNING ODB-0383] ... lane_delay is marked do not
  touch and will be skipped in global connections``: all 24 cells had no net on VDD and
  VSS in the database. From 57d528c the cells take their register's supply nets when they
  are made. ramie9-21 is ``make THREADS=7 signoff-ramie9 SIGNOFF_ARGS=--record`` on a clone
  of b83df92 whose build folder held ramie9-20's sources and stages. The content stamps
  kept synthesis, floorplan and scan. Global placement ran again, since it reads
  ``flow/lib/clock.tcl``, and wrote the same database, so stitch and placement were kept;
  the tree stage and everything after it ran again.

flow/lib/clock.tcl, which every base stage from global placement on reads, differs between
893774b and this release's last commit only in ``delay_register_inputs``, which the base
does not call. A build of the base from the last commit therefore reruns those stages, and
was not made.

Stage times (``logs/times.txt``, 7 threads, beside other runs): route-20 synth 33 s,
global_place 160 s, place 193 s, cts 262 s, grt 152 s, route 1,253 s, dac_port 597 s,
eco_1 1,109 s, eco_2 1,288 s; trig-20b trig_route 461 s, trig_check 46 s; ramie9-21 cts 586 s, grt 216 s, route 1,483 s,
dac_port 840 s, eco_1 1,570 s, eco_2 1,741 s; signoff-ramie9-21's DRC 2,694 s.

Verdicts
--------

::

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-trig (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie9 (not signed off): 27 passed; open: parasitics, slack; not applicable: frozen, rebuilt, levels, faults, record

For the base and ECO 1, slack is open only at the four DAC window items of
``signoff/pending``. ramie-clip passes frozen and its goals (13 cells added, none moved or
removed, 58 nets rerouted). ramie-trig (trig-20b) passes frozen, 12 of 12
(ports, pins, pin order, outline, base layers, placement and the layers Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2) and its goals: no cell added, moved or removed, and
120 nets rerouted against the goal of 150. Two spare buffers stand in front of gates of the
change, where release 1.4 used one: ``spare_33_buf_8`` takes one load of
``u_core/u_regs/net11595`` and feeds ``trig_gate_11``, so that ``u_core/net11596`` keeps
its pins and its Metal5. DRC, LVS, the bench, gate-level simulation, equivalence, coverage
and the mutants check pass on all three.

Slack by clock, mode and corner
-------------------------------

Worst slack in ns from each sign-off run's path reports, setup / hold. DAC pins are the
dac_clk group.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - signoff-20 (route-20)
     - signoff-clip-20 (clip-20)
     - signoff-trig-20b (trig-20b)
     - signoff-ramie9-21 (ramie9-21)
   * - func, slow
     - core_clk
     - +0.272 / +0.179
     - +0.264 / +0.180
     - +0.255 / +0.180
     - -0.167 / +0.153
   * - func, slow
     - adc_clk
     - +1.672 / +0.246
     - +1.672 / +0.246
     - +1.670 / +0.246
     - +1.565 / +0.174
   * - func, slow
     - spi_sck
     - +7.203 / +0.445
     - +7.203 / +0.444
     - +7.203 / +0.444
     - +6.725 / +0.476
   * - func, slow
     - dac_clk
     - -0.116 / -0.078
     - -0.106 / -0.089
     - -0.106 / -0.089
     - -0.153 / -0.061
   * - func, typical
     - core_clk
     - +3.281 / +0.107
     - +3.271 / +0.107
     - +3.268 / +0.107
     - +3.074 / +0.096
   * - func, typical
     - adc_clk
     - +1.719 / +0.143
     - +1.719 / +0.143
     - +1.718 / +0.143
     - +1.650 / +0.102
   * - func, typical
     - spi_sck
     - +9.914 / +0.258
     - +9.914 / +0.257
     - +9.914 / +0.257
     - +9.653 / +0.274
   * - func, typical
     - dac_clk
     - -0.181 / +0.114
     - -0.175 / +0.113
     - -0.175 / +0.113
     - -0.194 / +0.153
   * - func, fast
     - core_clk
     - +4.992 / +0.046
     - +4.962 / +0.045
     - +4.959 / +0.045
     - +4.889 / +0.057
   * - func, fast
     - adc_clk
     - +1.768 / +0.078
     - +1.768 / +0.078
     - +1.767 / +0.078
     - +1.718 / +0.051
   * - func, fast
     - spi_sck
     - +11.276 / +0.146
     - +11.276 / +0.146
     - +11.276 / +0.146
     - +11.146 / +0.159
   * - func, fast
     - dac_clk
     - -0.171 / +0.266
     - -0.168 / +0.265
     - -0.168 / +0.265
     - -0.177 / +0.288
   * - shift, slow
     - core_clk / adc_clk / spi_sck
     - +21.309 / +0.179, +1.815 / +0.247, +2.203 / +0.445
     - +21.308 / +0.180, +1.815 / +0.247, +2.203 / +0.444
     - +21.308 / +0.180, +1.817 / +0.247, +2.203 / +0.444
     - +20.537 / +0.153, +2.007 / +0.174, +1.725 / +0.476
   * - shift, typical
     - core_clk / adc_clk / spi_sck
     - +24.545 / +0.107, +4.621 / +0.143, +4.913 / +0.258
     - +24.545 / +0.107, +4.621 / +0.143, +4.913 / +0.257
     - +24.545 / +0.107, +4.622 / +0.143, +4.913 / +0.257
     - +24.049 / +0.096, +4.749 / +0.102, +4.653 / +0.274
   * - shift, fast
     - core_clk / adc_clk / spi_sck
     - +26.171 / +0.046, +6.041 / +0.078, +6.276 / +0.146
     - +26.173 / +0.045, +6.041 / +0.078, +6.276 / +0.146
     - +26.173 / +0.045, +6.042 / +0.078, +6.276 / +0.146
     - +25.852 / +0.057, +6.135 / +0.051, +6.146 / +0.159

The base's figures equal route-19's, the same base built from a0c2147 (:doc:`adc_hold`).

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-20
     - clip-20
     - trig-20b
     - ramie9-21
   * - ``power_mw`` (goal 24.5; ramie9 31.3)
     - 24.299
     - 24.314
     - 24.320
     - 29.167
   * - ``cell_area_um2`` (goal 801,000; ramie9 1,095,000)
     - 792,441
     - 792,670
     - 792,670
     - 1,083,650
   * - static drop, worse rail
     - 0.26%
     - 0.26%
     - 0.26%
     - 0.34%

Against release 1.4 (route-18: 24.294 mW, 792,739 um2) the base is 298 um2 smaller and
0.005 mW higher, with the 23 capture scan link delay cells. ramie9-21 reads within 0.01 mW
and 404 um2 of ramie9-t2.

The derivative
--------------

ramie9-21's tree stage put the 24 lane delay cells in place (``24 registers read their port
through sg13g2_dlygate4sd3_1``), and the lanes now read their pads through one structure:
the skew table passes at 0.148 ns (rise) and 0.072 ns (fall) at slow, against 0.684 and
0.765 ns on ramie9-t2.

core_clk setup misses at slow by 0.167 ns on 4 of 16,140 endpoints, all in lane slot 0's
multiplier (``delayed_sample[21]`` to ``u_mac/low_im[20]``), against -0.035 ns on
ramie9-t2. Three causes stand in that path (``build/signoff/ramie9/timing/func/slow_1p08V_125C/setup.rpt``):

- The launch register hangs on the trunk branch of region ``lane0`` and the capture
  register on the branch of region ``lane2``. The lane regions of the branched trunk are
  drawn by position, and slot 0's multiplier straddles two of them. The two clock paths
  share only the pad, so the 5% derate on both branches costs the path about 0.27 ns, of
  which clock reconvergence gives back 0.100 ns.
- ``delayed_sample[21]`` reaches its multiplier through a chain of placement buffers that
  ends in an ``sg13g2_buf_1`` (``place21413``) driving 198 fF, with 1.20 ns of delay and
  1.26 ns of slew.
- The eco rounds repair on extracted parasitics, where they size gates but cannot
  rebuffer (560 ``RSZ-0075 makeBufferedNet failed`` lines in eco_1). eco_2 started from
  -0.024 ns on lane slot 2's multiplier, resized 9 cells and stayed at -0.024 ns, and then
  routed every signal net again. No stage times that last routing, and sign-off found slot
  0's path at -0.167 ns.

A further eco round on ramie9-20's eco_1 database, whose timing equals ramie9-21's, gave
the same table as eco_2 (9 cells resized, -0.024 ns), so a third round was not kept. The
next change is to draw the trunk's regions by the lanes' registers rather than by
position, and to repair the delay lines' fanout trees after the last routing.

The parasitics check fails on one net, ``spare_27_tie_3_net`` (a tie to five inputs of two
spare gates), as on ramie9-t2. The routed database holds the net whole; its DEF reads::

    - spare_27_tie_3_net ( spare_27_a21oi_7 B1 ) ( spare_27_a21oi_7 A2 ) ( spare_27_a21oi_7 A1 ) ( spare_27_xor2_6 A ) ( spare_27_xor2_6 B ) ( spare_27_tie_3 L_LO ) + USE SIGNAL
      + ROUTED Metal2 ( 1762560 1374240 ) ( 1764000 * )
      NEW Metal2 ( 1764000 1370040 ) ( * 1374240 )
      NEW Metal2 ( 1763040 1370040 ) ( 1764000 * )
      NEW Metal2 ( 1764000 1370040 ) ( 1764480 * )
      NEW Metal2 ( 1764000 1367520 ) ( * 1370040 )

The extraction that sign-off runs (OpenRCX with the kit's rules, on the final database)
writes a network with no resistor for the Metal2 piece from (1764.00, 1370.04) to
(1764.00, 1374.24) um, so the tie cell's side and the xor2's side are two parts. The same
command in a session of the project's own on the same database gives the same network.
Routing and LVS pass on this net, which carries a constant and has no timing arc. The
item stays open as a fault of the extraction (``tool:`` row).

The project's checks
--------------------

``scripts/run_checks.sh`` passes 7 of 7 on each of the four final databases::

    PASS clock_insertion: slow insertion 2.945 skew 0.454 capture 0.321 launch 0.087 groups 0.084; fast insertion 1.316 skew 0.226 capture 0.123 launch 0.016 groups 0.030
    PASS clock_insertion: slow insertion 2.947 skew 0.455 capture 0.321 launch 0.087 groups 0.084; fast insertion 1.314 skew 0.224 capture 0.122 launch 0.016 groups 0.030
    PASS clock_insertion: slow insertion 2.947 skew 0.455 capture 0.318 launch 0.086 groups 0.086; fast insertion 1.314 skew 0.224 capture 0.121 launch 0.016 groups 0.031
    PASS clock_insertion: slow insertion 3.182 skew 0.544 capture 0.147 launch 0.321 groups 0.204; fast insertion 1.414 skew 0.243 capture 0.079 launch 0.120 groups 0.080
    PASS skew_table: ADC lane spread slow rise 0.148; fast rise 0.076; slow fall 0.072; fast fall 0.050; slow dac_d -0.475 to -0.137; fast dac_d -0.463 to 0.205
    PASS scan_shift: chains of 2425, 2425, 2424, 322, 145 registers each shift through in exactly their length

(route-20, clip-20, trig-20b and ramie9-21's clock lines, then ramie9-21's skew table and
scan chains). The skew table reads 0.318 / 0.090 ns at slow on route-20 and clip-20 and
0.314 / 0.090 on trig-20b. The base's chains hold 1790, 1789, 1789, 322 and 145 registers
(1791 in chain 2 with either ECO). The derivative's core_clk skew, 0.544 ns at slow, is
under the 0.6 ns limit and 0.044 ns over the plan's budget of 0.5 ns (ramie9-t2: 0.527).

Not run
-------

A second build for ``make compare-release`` was not made in this work, and no board-level
run reads the views. The derivative's path repair after the last eco round, and a
strict antenna reading of trig-20b and ramie9-21, were not run.
