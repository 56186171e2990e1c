Release runs of release 1.3 (route-10 to route-14)
==================================================

Release 1.3 is the power and area recovery of the base (:doc:`power_area`). This is the
record of its release runs. The first (route-10, clip-10) missed hold on five ADC capture
registers in the shift mode, and its ECO database had two clock trunk nets open. After the
causes were mended, the second build (route-11) showed a clock gate's slow output, one
capacitance pin and one setup path, and the third run (route-12, clip-12) ended with one
capacitance pin on a buffer that the last eco round added, and ramie-clip 0.007 mW over the
power goal. The trial route-13 closed the capacitance pin and left ramie-clip 0.011 mW over
the goal. The release run route-14 and clip-14, of cdc6d83, which turns the clock tree's
dummy loads into inverters, released: SIGNOFF OPEN on both, open only at the DAC window.

First release run (route-10, clip-10)
-------------------------------------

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
~~~~~~~~~~~~~~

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
~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On both: lock, design, size, bench, placement, structure, antenna, grid, electrical,
crossings, corners, coverage, constrained, clocks, sdc, exceptions, macros, equiv, gatesim,
mutants, power, ir and rtl; on ramie also parasitics, routing and LVS (27 of 27); on
ramie-clip frozen (5 of 5). LVS fails on ramie-clip (26 of 27) on the same two open trunk
nets, each in two pieces.
Slack is open on both, with the shift-mode hold miss outside the pending rows.

Not run
~~~~~~~

- The sign-off command's DRC, levels, goals and record items, and the project's checks,
  did not finish before this record was written.
- The antenna deck without diode credit (:doc:`antenna_strict`) was started on route-10's
  GDS at 14:17 and stopped at 14:49 without a report (the process had ended, with its
  log at rule Ant.i); it has no result.
- The skew table and the layout picture were not made from route-10 or clip-10, so
  ``doc/skew_table.rst`` and ``runs/ramie_chip.png`` remain release 1.2's.

Causes found after the first run, and the second build (route-11, clip-11)
--------------------------------------------------------------------------

Three faults were traced and mended in the next session, each judged on a build of its
own before the release run:

- **Shift-mode hold at the ADC pins.** The flow repairs hold on the functional
  constraints only, where the ADC data arrive 2.5 ns after their edge; in the shift mode
  the tester holds every input for 5% of the 40 ns period, 2.0 ns. The adc_clk leaves
  were not the cause: ``resize_clock_buffers`` runs before the port padding in
  ``flow/clock.tcl``. On the tree database of a second build of df4b124 (repeat-10), the
  worst ``adc_d`` hold read +0.190 ns on the functional figures and -0.310 ns with the
  shift mode's. Since 9f2ce76 each hold repair (tree stage, global route, eco rounds) gives
  the ADC data and the SPI inputs the shift mode's minimum of 2.0 ns and reads the
  functional constraints again afterwards (``repair_hold_both_modes`` in
  ``flow/lib/timing.tcl``). It added 12 hold buffers at the tree stage.
- **Open trunk nets on the ECO.** repeat-10 repeated clip-10's fault exactly (``signoff run
  signoff/ramie_clip.toml --only routing``: the same two nets open, the same two Metal3
  minimum-area items). Its DEF against route-10's final one shows every core_clk trunk net
  rewritten by the ECO's detailed routing although none was touched, and
  ``core_clk_trunk_9_net`` lost the Metal3 piece from 1173.6 to 1198.56 um at y 1071.0,
  leaving a stub of zero length: the router ripped up part of a net with a non-default
  rule that it had read back from the database and did not route it again whole. Since
  3097f12 the ECO stage destroys the wires of every net with a non-default rule and routes
  them from their guides, like the nets that it changes. On repeat-10's base the ECO then
  passes the routing check (6 of 6).
- **A clock gate copy far from its subtree.** The project's clock check failed on route-11
  (below): core_clk insertion 3.771 ns and skew 1.242 ns at slow against 3.5 and 0.6. Lane
  1's gate copy ``u_cell_clone_9`` (``sg13g2_slgcp_1``) stands 268 um from the first buffer
  of its subtree; its output read 0.31 ns of slew on the placement estimate of the tree
  stage and 1.11 ns once routed (175 fF), so its registers were clocked up to 1.24 ns after
  the earliest. Since 577eabb the first eco round puts an ``sg13g2_buf_8`` beside every gate
  whose output is over the clock slew limit (four gates, 0.235 to 1.111 ns).

route-11 and clip-11 are the build of 9f2ce76 (the hold repair only): a clean clone, ``make
-j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` from 18:21 to 20:17, with the ECO stage of
that commit (so clip-11 has the trunk fault). Verdicts: SIGNOFF FAIL on both.

- The shift-mode hold at the ADC pins is met: adc_clk hold +0.286 ns at slow, +0.086 ns at
  fast, with adc_clk setup at +1.645 ns (func, slow).
- ramie failed electrical on one capacitance pin (the ``sg13g2_buf_1``
  ``place11638`` of lane 1 at 301.5 fF against 300 fF) and one core_clk setup path
  (``u_regs/u_request/data_out[33]`` to ``u_regs/table_request[1]``, -0.018 ns; -0.032 ns on
  clip-11). The flow's own extraction read that path at +0.021 ns and the driver at
  298.8 fF, and ``repair_design -cap_margin 20`` in both eco rounds passed the driver by.
  Since 577eabb and 86d93e1 the eco rounds repair setup to a 0.1 ns margin (was 0.05) and
  give each standard-cell output that drives over 80% of its slow-corner Liberty limit the
  next drive strength (nine cells in the first round of the release run).
- Power by the goals check: 24.492 mW on ramie (met) and 24.504 mW on ramie-clip (missed by
  0.004 mW); cell area 7.8961e+05 and 7.8986e+05 um2 in the goals check's figures.
- DRC passed on ramie (3 of 4 on clip-11, the trunk net's two Metal3 minimum-area
  markers), LVS 27 of 27 on ramie and 26 of 27 on clip-11; the project's checks 6 of 7
  on ramie (clock insertion failed, as above).

Release run (route-12, clip-12)
-------------------------------

A clean clone of 3097f12 with an empty build folder ran ``make -j2 THREADS=7 signoff
SIGNOFF_ARGS=--record`` from 19:54. The run was stopped at 20:29 when its first eco round
began, after dac_port, once route-11 had shown the clock and capacitance faults above. The
clone was then brought to 86d93e1, which changes only ``flow/eco.tcl`` against 3097f12, and
the same command ran on from the eco rounds at 20:32 (the stages through dac_port are kept
by their content stamps, with the same inputs). So route-12 is the build of 86d93e1, but
not from one command on a clean checkout. Stage times: synth 29 s, global_place 209 s,
place 127 s, cts 214 s, grt 105 s, route 918 s, dac_port 476 s, eco_1 890 s, eco_2 852 s,
fill 79 s. The ECO stage (clip-12) added 16 cells (13 logic cells, 3 antenna diodes) and
routed 44 nets, the nine core_clk trunk nets among them.

ramie (route-12): **SIGNOFF FAIL**, failed electrical, open slack (the DAC window).

- electrical: one capacitance pin, ``u_core/fanout15463/X``, an ``sg13g2_buf_1`` at 360.4 fF
  against 300 fF at slow (326.7 fF at typical). eco_2's ``repair_design`` made it to split
  a reset tree net that an antenna diode of eco_1 had taken to nine pins; it drives eight
  tree buffers over 600 um. 3a7dd68 bars ``sg13g2_buf_1`` from the repair in the eco
  rounds (trial below).
- Every other check passes: lock, design, size, bench, placement, structure, antenna,
  grid, parasitics, corners, crossings, coverage, clocks, constrained, sdc, exceptions,
  macros, equiv, gatesim, mutants, power, routing, ir, rtl, LVS 27 of 27, DRC 3 of 3, goals
  7 of 7 (``power_mw`` 24.489, ``cell_area_um2`` 7.8976e+05).
- The project's checks pass 7 of 7: core_clk insertion 3.067 ns and skew 0.583 ns at slow
  (1.305 and 0.229 ns at fast), ADC capture skew 0.322 ns, DAC launch 0.079 ns.

Worst slack by clock group on route-12 (ns, sign-off's path reports):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk setup / hold
     - adc_clk setup / hold
     - spi_sck setup / hold
     - dac_clk setup / hold (the DAC window)
   * - func, slow
     - +0.165 / +0.166
     - +1.647 / +0.285
     - +5.734 / +0.455
     - -0.093 / -0.089
   * - func, typical
     - +3.197 / +0.099
     - +1.705 / +0.162
     - +9.093 / +0.264
     - -0.168 / +0.106
   * - func, fast
     - +4.935 / +0.044
     - +1.759 / +0.086
     - +10.862 / +0.149
     - -0.163 / +0.260
   * - shift, slow
     - +21.290 / +0.166
     - +1.850 / +0.286
     - +0.734 / +0.455
     - not timed
   * - shift, typical
     - +24.532 / +0.099
     - +4.646 / +0.162
     - +4.093 / +0.264
     - not timed
   * - shift, fast
     - +26.176 / +0.044
     - +6.055 / +0.086
     - +5.862 / +0.149
     - not timed

ramie-clip (clip-12): **SIGNOFF FAIL**, failed electrical (the same buffer at 360.8 fF)
and goals (``power_mw`` 24.507 against 24.5), open slack (the DAC window). Every other
check passes, frozen 5 of 5, routing 6 of 6, LVS 27 of 27 and DRC 3 of 3 among them; its
slack is within 3 ps of route-12's (core_clk +0.166 / +0.043 ns at worst), and the
project's checks pass 7 of 7 (insertion 3.069 ns, skew 0.583 ns, chains of 1778, 1778,
1780, 322 and 145 registers).

The ECO's own cost in power, from sign-off's instance tables of clip-12 against route-12:
its 35 new cells (with fill) 0.011 mW, of which its two registers take 0.010 mW, and the
existing cells 0.008 mW more, most of it in the two clock leaves that now drive the new
registers. With the ECO adding 0.019 mW, the base has to read at most about 24.48 mW for
ramie-clip to meet the goal; route-10, route-11 and route-12 read 24.488, 24.492 and
24.489 mW.

Trial of 3a7dd68's eco rounds (route-13)
----------------------------------------

3a7dd68 bars ``sg13g2_buf_1`` from ``repair_design`` in the eco rounds. On a copy of
route-12's build folder in a clone of 3a7dd68, ``make THREADS=7 build/flow/final.gds
build/clip/final.gds`` ran the eco rounds and everything after them again (route-13,
clip-13), then ``signoff run ... --only`` with its own ``--out``:

- electrical passes 19 of 19 on both (no pin over a limit in either mode at any corner);
  routing passes on clip-13.
- Slack (ramie, ``--only slack``): open only at the DAC window rows (-0.098 ns setup and
  -0.086 ns hold at slow, -0.170 ns setup at typical, -0.165 ns at fast); core_clk +0.132 /
  +0.043 ns at worst (setup at slow, hold at fast), adc_clk hold +0.290 ns (shift, slow).
- Power: 24.492 mW on ramie, 24.511 mW on ramie-clip, so ramie-clip still misses the goal.

Then ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` in the same clone (nothing was
rebuilt but the views, 22:31 to 23:11) gave:

- ramie (route-13): **SIGNOFF OPEN**, 28 checks passed, open only slack at the DAC window
  rows of the pending list; goals 7 of 7 (``power_mw`` 24.492, ``cell_area_um2``
  7.8974e+05); DRC 3 of 3, LVS 27 of 27; the project's checks 7 of 7 (core_clk insertion
  3.078 ns and skew 0.590 ns at slow).
- ramie-clip (clip-13, 17 cells added, 44 nets routed): **SIGNOFF FAIL**, 28 checks passed,
  failed only goals (``power_mw`` 24.511 against 24.5, ``cell_area_um2`` 7.8999e+05
  passes), open slack at the DAC window rows; frozen 5 of 5, DRC 3 of 3, LVS 27 of 27; the
  project's checks 7 of 7 (insertion 3.079 ns, skew 0.590 ns).

route-13 is a trial on a copied build folder, not a release run.

Release run (route-14, clip-14)
-------------------------------

cdc6d83 replaces the clock tree builder's dummy buffers by inverters of the nearest input
capacitance (:doc:`power_area`, Dummy loads of the tree builder). A clean clone of cdc6d83
with an empty build folder ran ``make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record`` from
23:48 to 01:55 (2 h 7 min), one command, nothing stopped or changed during the run. A
second clone of the same commit ran ``make THREADS=7 route`` beside it (repeat-14, 23:49 to
00:13). Stage times of route-14: synth 32 s, global_place 144 s, place 140 s, cts 220 s,
grt 116 s, route 828 s, dac_port 573 s, eco_1 834 s, eco_2 982 s, fill 67 s; the base
reached its GDS at 00:53. The ECO stage (clip-14) added 15 cells (13 logic cells, 2
antenna diodes), moved and removed none, routed 44 nets and resized no new cell.

Verdict lines::

  SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

- ramie (route-14, signoff-14): slack 35 of 39, the four open items being the DAC window
  rows of the pending list; electrical 19 of 19, LVS 27 of 27, DRC 3 of 3, routing 6 of 6,
  goals 7 of 7 (``power_mw`` 23.584, ``cell_area_um2`` 7.881e+05).
- ramie-clip (clip-14, signoff-clip-14): slack 35 of 39, open only at the same DAC rows;
  frozen 5 of 5, goals 11 of 11 (``power_mw`` 23.602, ``cell_area_um2`` 788,337, 15 cells
  added, 44 nets rerouted), electrical 19 of 19, LVS 27 of 27, DRC 3 of 3, routing 6 of 6.
- The project's checks pass 7 of 7 on both final databases: core_clk insertion 3.083 ns
  and skew 0.582 ns at slow (1.312 and 0.230 ns at fast), ADC capture skew 0.272 ns, DAC
  launch 0.071 ns, ADC lane spread 0.270 ns rising and 0.113 ns falling at slow, scan chains
  of 1778, 1778, 1778 (1780 on clip-14), 322 and 145 registers, no unknown output in 13,610
  samples, datapath reset tree 2.808 ns at slow.
- ``runs/signoff.csv`` is this run's record (``--record``), and ``doc/skew_table.rst`` and
  ``runs/ramie_chip.png`` were made by it from clip-14.

Worst slack by clock group on route-14 (ns, sign-off's path reports, setup / hold):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk
     - adc_clk
     - spi_sck
     - dac_clk (the DAC window)
   * - func, slow
     - +0.073 / +0.131
     - +1.655 / +0.236
     - +5.787 / +0.452
     - -0.099 / -0.105
   * - func, typical
     - +3.250 / +0.082
     - +1.711 / +0.134
     - +9.122 / +0.262
     - -0.170 / +0.104
   * - func, fast
     - +4.975 / +0.033
     - +1.764 / +0.049
     - +10.878 / +0.149
     - -0.164 / +0.260
   * - shift, slow
     - +21.274 / +0.132
     - +1.821 / +0.236
     - +0.787 / +0.452
     - not timed
   * - shift, typical
     - +24.524 / +0.082
     - +4.625 / +0.134
     - +4.122 / +0.262
     - not timed
   * - shift, fast
     - +26.176 / +0.033
     - +6.043 / +0.049
     - +5.878 / +0.149
     - not timed

On clip-14 every figure is within 11 ps of these: core_clk +0.062 / +0.131 ns at slow and
+0.033 ns hold at fast, adc_clk +1.654 / +0.235 ns at slow, the DAC window -0.099 / -0.109 ns
at slow, -0.167 ns at typical and -0.163 ns at fast.

Power and area
~~~~~~~~~~~~~~

.. list-table:: Power by group (mW, sign-off's figures)
   :header-rows: 1

   * - group
     - route-14
     - clip-14
     - route-13
     - release 1.2 (route-8)
   * - clock network
     - 8.241
     - 8.247
     - 9.146
     - 11.209
   * - sequential
     - 5.691
     - 5.702
     - 5.692
     - 5.707
   * - combinational
     - 1.340
     - 1.342
     - 1.343
     - 1.368
   * - SRAMs
     - 1.191
     - 1.191
     - 1.191
     - 1.191
   * - pads
     - 7.120
     - 7.120
     - 7.120
     - 7.119
   * - total (``power_mw``)
     - 23.584
     - 23.602
     - 24.492
     - 26.594

.. list-table:: Area (um2) and power (mW) by class, ``scripts/area_classes.tcl`` with sign-off's power tables
   :header-rows: 1

   * - class
     - route-14 area
     - route-14 power
     - route-13 area
     - route-13 power
   * - logic
     - 680,336
     - 6.519
     - 680,253
     - 6.518
   * - clock tree
     - 41,544
     - 7.967
     - 43,636
     - 8.874
   * - hold buffers
     - 7,495
     - 0.021
     - 7,495
     - 0.022
   * - setup buffers
     - 971
     - 0.003
     - 934
     - 0.003
   * - electrical buffers
     - 50,888
     - 0.689
     - 50,794
     - 0.693
   * - scan links
     - 218
     - 0.001
     - 218
     - 0.001
   * - DAC port
     - 1,217
     - 0.072
     - 1,217
     - 0.071
   * - antenna diodes
     - 3,407
     - 0
     - 3,168
     - 0
   * - tie cells
     - 2,025
     - 0
     - 2,025
     - 0
   * - pads, SRAMs
     -
     - 8.311
     -
     - 8.311
   * - total
     - 788,103
     - 23.584
     - 789,741
     - 24.492

clip-14 reads 788,337 um2 and 23.602 mW by the same script; the ECO adds 0.018 mW.

Repeatability
~~~~~~~~~~~~~

``STAGES="floorplan scan global_place stitch place clock_tree cts grt route" bash
scripts/compare_builds.sh`` on route-14's and repeat-14's build folders read ``9 stages
compared, 0 differ or failed``. The same script on route-13 against route-14 for the place
and clock_tree stages read ``place same`` and ``clock_tree differs at line 862 of the DEF``
(44,446 against 44,447 components), the first stage that cdc6d83 changes.
