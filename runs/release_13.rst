First release run of release 1.3 (route-10, clip-10)
====================================================

Release 1.3 is the power and area recovery of the base (:doc:`power_area`). This is the
record of its first whole release run. It did **not** release: the base misses hold on
five ADC capture registers in the shift mode, and the ECO database has two clock trunk
nets open. Release 1.2 (d6df315) stays the released version.

What ran
--------

On a clean clone of 5d41e93 with an empty build folder:
``make -j2 THREADS=7 build/flow/views/ramie_chip.lef build/clip/views/ramie_chip.lef``,
11:23 to 14:24 (3 h 1 min). Stage times of the base (``build/flow/logs/times.txt``):
synth 49 s, global_place 280 s, place 322 s, cts 408 s, grt 239 s, route 2,368 s,
dac_port 1,212 s, eco_1 1,928 s, eco_2 2,431 s, fill 148 s. The ECO stage (clip-10) ran
14:01 to 14:24 and added 15 cells (13 logic cells and 2 antenna diodes).

Then, on the same clone at eb6ad3e (which changes only ``signoff/pending`` and a run
record against 5d41e93, so that nothing was rebuilt), ``make -j2 THREADS=7 signoff
SIGNOFF_ARGS=--record`` from 14:31. Before that, ``signoff run ... --only power`` on each
final database read the power figures below. The whole sign-off run had not ended when
this record was written: its DRC and LVS were still running, so no verdict line, no
``runs/signoff.csv``, no skew table and no picture come from it, and the project's checks
(``scripts/run_checks.sh``) were not reached. The figures below are the items that the
sign-off command had printed.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - route-10 (ramie)
     - clip-10 (ramie-clip)
     - release 1.2 (signoff-8, signoff-clip-8)
   * - ``power_mw`` (sign-off's power check)
     - 24.5
     - 24.488
     - 24.497
     - 26.594, 26.618
   * - standard-cell area (um2, ``scripts/area_classes.tcl``)
     - 801,000
     - 789,422
     - 789,656
     - 834,842, 835,108

Both goals are met in both configurations, power with 0.012 and 0.003 mW to spare. The
area is by ``scripts/area_classes.tcl`` on the final databases; the sign-off command's own
``cell_area_um2`` (its goals check) had not been printed. Power by group (mW, route-10 /
clip-10): clock network 9.143 / 9.140, sequential 5.693 / 5.703, combinational 1.341 /
1.342, SRAMs 1.191 / 1.191, pads 7.120 / 7.120.

.. list-table:: Area (um2) and power (mW) by class on route-10's final database
   :header-rows: 1

   * - class
     - area
     - power
     - release 1.2 (route-8): area, power
   * - logic
     - 680,151
     - 6.516
     - 695,392, 6.587
   * - clock tree
     - 43,651
     - 8.873
     - 68,815, 10.902
   * - hold buffers
     - 7,381
     - 0.021
     - 8,491, 0.025
   * - setup buffers
     - 934
     - 0.003
     - 1,711, 0.005
   * - electrical buffers
     - 50,698
     - 0.692
     - 49,722, 0.691
   * - scan links
     - 218
     - 0.001
     - 218, 0.007
   * - DAC port
     - 1,217
     - 0.071
     - 1,217, 0.068
   * - antenna diodes
     - 3,146
     - 0
     - 1,851, 0
   * - tie cells
     - 2,025
     - 0
     - 7,425, 0
   * - total
     - 789,422
     - 24.488
     - 834,842, 26.594

Area by stage of route-10 (um2): place 718,141, cts 783,614, grt 787,306, route 787,486,
dac_port 788,315, eco_1 789,135, eco_2 789,422. The place and cts figures equal route-9's
of the previous attempt, a third build of the same base stages.

Slack
-----

Worst slack by clock group, read from the sign-off command's path reports
(``build/signoff/NAME/timing/MODE/CORNER/{setup,hold}.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk setup / hold, ramie
     - core_clk setup / hold, ramie-clip
     - other misses
   * - func, slow
     - +0.032 / +0.119
     - +0.027 / +0.112
     - dac_clk -0.082 setup, -0.104 hold (ramie); -0.076, -0.106 (ramie-clip)
   * - func, typical
     - +3.170 / +0.095
     - +3.167 / +0.095
     - dac_clk -0.161 setup (ramie), -0.158 (ramie-clip)
   * - func, fast
     - +4.938 / +0.043
     - +4.938 / +0.043
     - dac_clk -0.160 setup (ramie), -0.158 (ramie-clip)
   * - shift, slow
     - +21.295 / +0.119
     - +21.327 / +0.112
     - **adc_clk hold -0.050** on both (5 endpoints)
   * - shift, typical
     - +24.535 / +0.095
     - +24.557 / +0.095
     - none
   * - shift, fast
     - +26.179 / +0.043
     - +26.195 / +0.043
     - none

The DAC window rows are the pending ones of release 1.2. The shift-mode hold miss is new.
Its path (ramie, shift, slow) runs from ``adc_d[3]`` through the input pad to
``u_core/u_adc_if/capture_i[3]``, arriving at 2.324 ns against a required 2.374 ns. The
capture clock reaches the register through the adc_clk tree, whose leaf
``clkbuf_leaf_10_adc_clk_core`` is now a ``sg13g2_buf_8``, and four ``sg13g2_buf_1``
port-budget delays (2.569 ns at the register). In release 1.2 this leaf was a
``sg13g2_buf_16``. The likely cause, not yet confirmed by a trial, is that
``resize_clock_buffers`` also resizes the free-running leaves of adc_clk, after the port
registers' delays were set for the larger leaf; the fix is to leave the converter clocks'
trees out of the resize, or to resize before the port padding.

Routing of the ECO database
---------------------------

The sign-off command's routing check fails on clip-10 (4 of 6 items) and passes on
route-10 (6 of 6). Two nets of the core_clk trunk are open:
``core_clk_trunk_8_net`` (``core_clk_trunk_9/A`` does not reach ``core_clk_trunk_8/X``) and
``core_clk_trunk_9_net`` (``clkbuf_regs_0_core_clk/A`` does not reach
``core_clk_trunk_9/X``), with two Metal3 minimum-area items on the second. The parasitics
check fails on the same two nets, so clip-10's slack above lacks them. The ECO routed 35
nets, two of them leaves below ``core_clk_trunk_9_net`` (``clip_eco_1.log``), and the ECO
of release 1.2 on route-8 left the trunk whole. Why the trunk opened here was not looked
into.

Items that passed before the record was written
-----------------------------------------------

On both: lock, design, size, bench, placement, structure, antenna, grid, electrical,
crossings, corners, coverage, constrained, clocks, sdc, exceptions, macros, equiv, gatesim,
mutants, power, ir and rtl; on ramie also parasitics, routing and LVS (27 of 27); on
ramie-clip frozen (5 of 5). LVS fails on ramie-clip (26 of 27) on the same two open trunk
nets, each in two pieces.
Slack is open on both, with the shift-mode hold miss outside the pending rows.

Not run
-------

- The sign-off command's DRC, levels, goals and record items, and the project's checks,
  did not finish before this record was written.
- The antenna deck without diode credit (:doc:`antenna_strict`) was started on route-10's
  GDS at 14:17 and stopped at 14:49 without a report (the process had ended, with its
  log at rule Ant.i); it has no result.
- The skew table and the layout picture were not made from route-10 or clip-10, so
  ``doc/skew_table.rst`` and ``runs/ramie_chip.png`` remain release 1.2's.
