adc_clk hold at fast, clip-14
=============================

The worst adc_clk hold check of release 1.3 at the fast corner reads +0.049 ns in sign-off
(route-14 +0.0491 ns, clip-14 +0.0492 ns), against +0.0771 ns on the trial route-13. In
all three and in both modes it is the scan link of adc_clk chain 3 from
``u_core/u_in_fifo/memory[8]$_DFFE_PN0P_`` into the scan data input (``SCD``) of
``u_core/u_in_fifo/memory[43]$_DFFE_PN0P_``, two ``sg13g2_sdfrbpq_1``. The figures
below come from sign-off's hold reports at fast (``hold.rpt`` under
``build/signoff/NAME/timing``) and from openroad sessions with the flow's libraries and
constraints on sign-off's fast SPEF of each database, which reproduce those reports to
0.0001 ns.

The path
--------

The two registers stand 38 um apart near the west edge, at (379.7, 1054.6) and
(380.6, 1092.4) um, but hang from opposite halves of the adc_clk tree. The tree splits at
its root buffer ``clkbuf_0_adc_clk_core`` (1150.6, 1066.0). The launch register's leaf
``clkbuf_leaf_20`` comes down the western half (``clkbuf_1_0_*``, ``clkbuf_2_1_*``,
``clkbuf_3_2_*``). The capture register's leaf ``clkbuf_leaf_25`` comes down the eastern
half (``clkbuf_1_1_*`` at x = 1377.6 um, ``clkbuf_2_2_*``, ``clkbuf_3_4_*``), and the net
of ``clkbuf_3_4_1`` at x = 1000.3 um runs about 600 um west to that leaf (292 fF). Only the
pad and the root buffer are common, so reconvergence gives back 0.052 ns of the 0.203 ns
between the two clock arrivals. The launch register's ``Q`` is wired straight to ``SCD``,
with no hold delay cell.

.. list-table:: Hold check at fast, clip-14 (ns)
   :header-rows: 1

   * - item
     - time
   * - launch clock at ``memory[8]/CLK``, through ``clkbuf_leaf_20``
     - 0.790
   * - clock to ``Q`` and wire to ``memory[43]/SCD``
     - 0.152
   * - data arrival
     - 0.942
   * - capture clock at ``memory[43]/CLK``, through ``clkbuf_leaf_25``
     - 0.993
   * - uncertainty, reconvergence, library hold time
     - +0.050, -0.052, -0.098
   * - data required
     - 0.893
   * - slack
     - +0.049

Two nets of the western half carry most of the launch branch's load, and neither goes to
a register of this path. ``clknet_1_0_1_adc_clk_core`` (driver at 924.0, 1062.2 um, 1.71 mm
of wire, 43 loads) feeds ``clkbuf_1_0_2``, seven clock delay cells (``sg13g2_buf_1``) that
the tree stage puts in front of the early falling-edge ADC capture registers
(``capture_q[0]`` to ``[4]``, ``[10]`` and ``[11]``), and 35 antenna diodes beside them.
The delay cells and diodes stand at the west edge (x = 340 um, y = 529 to 1584 um).
``clknet_1_0_2_adc_clk_core`` (0.91 mm, 8 loads) feeds two more of these delay cells
(``capture_q[5]`` and ``[9]``) and four diodes there. The only dummy loads near the launch
branch hang from leaves 32 to 34, which share ``clknet_3_2_1`` with leaf 20 and each also
drive a ``capture_i`` delay cell.

Route-13 against route-14
-------------------------

Route-13 is route-12's placement, tree and routing with the eco rounds of 3a7dd68 run
again (its route and dac_port databases are route-12's). Route-14 is a whole build of
cdc6d83, in which the tree's dummy loads became inverters. The capture side and the data
path are the same in both to 1 ps. The launch clock arrives 0.029 ns earlier on clip-14:

.. list-table:: Launch branch at fast, sign-off parasitics
   :header-rows: 1

   * - figure
     - route-13
     - clip-14
   * - launch clock at ``memory[8]/CLK`` (ns)
     - 0.818
     - 0.790
   * - capture clock at ``memory[43]/CLK`` (ns)
     - 0.994
     - 0.993
   * - ``clkbuf_1_0_2`` stage, wire and cell (ns)
     - 0.110
     - 0.095
   * - ``clkbuf_2_1_0`` stage (ns)
     - 0.068
     - 0.057
   * - ``clknet_1_0_1``: wire length, wire capacitance, of it coupling
     - 1,719 um, 213.7 fF, 89.0 fF
     - 1,714 um, 180.4 fF, 46.1 fF
   * - ``clknet_1_0_2``: wire length, wire capacitance, of it coupling
     - 907 um, 115.0 fF, 53.7 fF
     - 907 um, 82.4 fF, 6.6 fF
   * - slack (ns)
     - +0.077
     - +0.049

Both nets have the same loads at the same places in both builds and wires of the same
length, laid on other layers (``clknet_1_0_1`` carries 564 um of Metal5 and 27 um of Metal3
on route-13, 479 and 109 um on clip-14). Their coupling to neighbouring wires fell by half
and by nine tenths. The adc_clk tree nets have no non-default rule (only the core_clk trunk
has one), so their coupling depends on the signal wires that the router lays beside them,
and each eco round routes every signal and clock net again from its guides. The dummy-load
change of cdc6d83 reaches this path only through leaves 32 to 34 (``sg13g2_buf_16`` leaves
driving ``sg13g2_buf_16`` dummies on route-13, ``sg13g2_buf_8`` driving ``sg13g2_inv_8``
on route-14). That took 28 fF of pin load off ``clknet_3_2_1``, its wire gained 22 fF, and
``clkbuf_3_2_1`` changed by 1 ps. The fall of 0.028 ns therefore comes from the routing of
the two upper launch nets.

The flow's own extraction read this check above the 0.05 ns hold margin after every stage,
so no hold repair took it up:

.. list-table:: memory[43]/SCD hold at fast on the flow's extraction (ns)
   :header-rows: 1

   * - database
     - route-12, route-13
     - route-14
   * - route
     - +0.063
     - +0.053
   * - dac_port
     - +0.105
     - +0.064
   * - eco_1
     - +0.086
     - +0.059
   * - eco_2
     - +0.081
     - +0.056
   * - sign-off, final database
     - +0.077
     - +0.049

The flow reads this check 0.004 ns better than sign-off on route-13 and 0.007 ns better
on clip-14. No file of the flow was changed for this record, and no build was made to test
a change.

Release 1.4
-----------

The same link read +0.069 ns in route-16, clip-16 and trig-16. In route-17 and the release
run's route-18, which group the clock gate copies by side of each SRAM, the worst adc_clk
hold check at fast is +0.070 ns on all three databases (sign-off's ``hold.rpt`` and
``sta.tsv`` at fast, signoff-17, signoff-clip-17 and signoff-trig-17), and two checks lie
within 0.004 ns of each other:

.. list-table:: adc_clk hold at fast, scan data inputs (ns)
   :header-rows: 1

   * - check
     - trig-16
     - trig-17
   * - ``u_in_fifo/memory[8]`` into ``memory[43]/SCD``
     - +0.069
     - +0.073
   * - ``u_adc_if/capture_i[8]`` into ``capture_i[9]/SCD``
     - +0.320
     - +0.070

The second is a scan link between two ADC capture registers. The tree stage brings the
capture registers to within 0.08 ns of each other (``pad_early_registers`` in
``flow/clock.tcl``), and in trig-17 it put three ``sg13g2_buf_1`` in front of
``capture_i[9]``'s clock pin, which make its capture clock 0.129 ns later at fast
(1.042 ns against the launch register's 0.852 ns). The launch ``Q`` is wired straight to
``SCD``. Which registers get padding buffers follows from the tree that the tree builder
makes, so this link's margin changes from build to build. Sign-off reads it above the eco rounds' hold
margin of 0.05 ns, and the flow scales its extraction as sign-off does, so the hold repair
had no cause to take it up (the flow's own reading of this link was not looked at). No file of the flow
was changed for this section.


Scan links into the capture registers
-------------------------------------

The link of the last section joins two rising-edge ADC capture registers at the west edge,
``capture_i[8]`` (x 343.7 um, y 1319.2 um) and ``capture_i[9]`` (y 1406.2 um), 87 um
apart on chain 3. The launch register hangs from ``clkbuf_leaf_31`` below the eastern half
of the adc_clk tree, and the capture register from ``clkbuf_leaf_32`` below the western
half and then three ``sg13g2_buf_1`` (``capture_i[9]$_DFF_PN0__clock_delay_1`` to ``_3``)
that ``pad_early_registers`` added. On route-18's final database at fast the launch clock
arrives at 0.853 ns, the capture leaf at 0.914 ns, and the three buffers bring the capture
clock to 1.043 ns (0.042 to 0.044 ns each). The data path is the launch register's clock
to ``Q`` (0.155 ns) and 2 ps of wire. Without the three buffers the link would read about
+0.199 ns, as the unpadded link from ``capture_i[7]`` into ``capture_i[8]`` does.

The buffers are chosen on the tree stage's placement estimate, which read
``clkbuf_leaf_32`` 0.236 ns before ``clkbuf_leaf_31`` at slow (2.332 against 2.568 ns in
``clock_tree.odb``). On the routed database the two leaves differ by 0.087 ns at slow and
0.049 ns at fast, so the padding overshoots and ``capture_i[9]`` ends 0.19 ns after its
neighbour at fast once the derates are applied. The flow's own readings of this link at
fast were +0.166 ns at the tree stage, +0.018 ns at global route and +0.078 ns on the
routed database. Hold repair runs at the tree stage and in the eco rounds, where the link
stood above the 0.05 ns margin both times, while global route has no hold repair. The same
tree stage put an ``sg13g2_dlygate4sd3_1`` (``hold15141`` and four more) on the links from
``u_in_fifo`` into ``capture_i[2]`` to ``[5]`` and ``[7]``, which read below the margin
there.

Fix
~~~

``flow/scan_stitch.tcl`` now gives every ADC capture register that follows another register
on its chain an ``sg13g2_dlygate4sd3_1`` in front of its ``SCD``, named after the register
with ``_scan_link`` and placed beside it. The capture registers are found as the two scan
registers on the core net of each ``adc_d`` pad, and stitching stops if a pad reaches any
other number (checked once on a copy of ``global_place.odb`` with ``capture_i[3]``
disconnected). Chain 3 gets 23 cells, since ``capture_q[0]`` heads it from ``scan_in[3]``.
The chain order and the rules of the scan section are unchanged, and the derivative ramie9
is stitched by the same script.

The link's slack is now the launch clock, clock to ``Q`` and the delay cell (0.262 ns at
fast) against the capture clock, uncertainty and hold time. The cell matches about six
padding buffers, the most that ``pad_early_registers`` can add to one register in its six
passes, so the padding can take at most that much back. The unpadded link into
``capture_i[8]`` reads +0.450 ns at fast on stitch-delay, and six buffers more on the
capture side than on the launch side would leave about +0.19 ns.

Run stitch-delay
~~~~~~~~~~~~~~~~

Stitch-delay takes route-18's databases up to global placement and runs stitching to the
final database again with this change (4 threads). The tree stage padded the same
registers with the same number of buffers as on route-18 (``capture_i[9]`` three, none on
``capture_i[8]``), and every capture register stands at its route-18 place and hangs from
the same leaf in the final database. All 23 delay cells remain there, and the hold repair
no longer adds cells on these links. The link reads the same in both modes:

.. list-table:: ``capture_i[8]`` into ``capture_i[9]/SCD``, hold at fast (ns)
   :header-rows: 1

   * - database, parasitics
     - route-18
     - stitch-delay
   * - cts, placement estimate
     - +0.166
     - +0.417
   * - grt, global routing estimate
     - +0.018
     - +0.325
   * - route, the flow's extraction
     - +0.078
     - +0.338
   * - final, sign-off's fast SPEF
     - +0.070
     - +0.318
   * - final, sign-off's slow SPEF (slow corner)
     - +0.256
     - +0.864

The lowest scan link into a capture register on stitch-delay's final database is the one
from ``u_in_fifo/memory[48]`` into ``capture_i[3]`` at +0.241 ns at fast. The worst
adc_clk hold of each stage is no longer a scan link:

.. list-table:: Worst adc_clk hold in func mode, shift within 0.001 ns (ns)
   :header-rows: 1

   * - reading
     - route-18
     - stitch-delay
   * - ``grt_timing.rpt``, slow
     - +0.196
     - +0.328
   * - ``grt_timing.rpt``, fast
     - +0.018
     - +0.086 (``u_in_fifo/memory[8]`` into ``memory[43]/SCD``)
   * - sign-off, slow
     - +0.248
     - +0.246
   * - sign-off, fast
     - +0.070
     - +0.078 (``u_out_fifo/read_data[15]`` into ``u_dac_if/launch_rise[1]/D``)

The project's checks that this change could move were run on stitch-delay's final
database and pass:

.. list-table:: Project checks (ns)
   :header-rows: 1

   * - figure, limit
     - route-18
     - stitch-delay
   * - ADC lane spread, rising edge, slow and fast (0.4)
     - 0.317, 0.114
     - 0.318, 0.121
   * - ADC lane spread, falling edge, slow and fast (0.4)
     - 0.106, 0.061
     - 0.090, 0.053
   * - adc_clk capture skew, slow and fast (0.5)
     - 0.318, 0.115
     - 0.321, 0.123
   * - adc_clk west against east group mean, slow and fast (0.3)
     - 0.104, 0.044
     - 0.084, 0.030

The scan shift check passes on the final database (chains of 1790, 1789, 1789, 322 and 145
registers), and the floorplan check passes its chain rules on ``place.odb``. Sign-off's
timing group (``signoff run signoff/ramie.toml --only timing``) on stitch-delay's final
database leaves open only the four DAC window items of the pending list (output setup
-0.116 ns and output hold -0.078 ns at slow, setup -0.181 ns at typical and -0.171 ns at
fast). Its worst hold at fast is +0.046 ns (route-18: +0.052 ns) on a core_clk path.

The other checks of sign-off, the hand-off views and the project's four-state, views and
fanout checks were not run on stitch-delay, and ECO 1 and ECO 2 were not made on it. The
derivative was not built for this record.

Full build route-19
~~~~~~~~~~~~~~~~~~~

route-19 is ``make -k -j2 THREADS=6 signoff-release signoff-clip signoff-trig`` on a clean
clone of a0c2147 with an empty build folder, the base of this change from synthesis on. Its
sign-off run signoff-19 reads::

  SIGNOFF FAIL ramie (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, rebuilt, levels, faults

Slack is open only at the DAC window rows. ``record`` fails because ``runs/signoff.csv``
holds release 1.4's row, whose excepted endpoints (12,652) differ from this build's
(12,646) by the scan links that now pass through delay cells; a release run with
``--record`` writes the row again. Worst slack: core_clk setup +0.272 ns at slow and hold
+0.046 ns at fast, adc_clk hold +0.078 ns at fast (on a data path, as in stitch-delay) and
+0.246 ns at slow. Power is 24.299 mW and standard-cell area 792,441 um2 (route-18: 24.294
mW and 792,739 um2). The project's checks pass 7 of 7::

  PASS clock_insertion: slow insertion 2.945 skew 0.454 capture 0.321 launch 0.087 groups 0.084; fast insertion 1.316 skew 0.226 capture 0.123 launch 0.016 groups 0.030
  PASS skew_table: ADC lane spread slow rise 0.318; fast rise 0.121; slow fall 0.090; fast fall 0.053; slow dac_d -0.500 to -0.202; fast dac_d -0.487 to 0.192

ECO 1 and ECO 2 of the same run were still in sign-off when this was written and are not
recorded.
