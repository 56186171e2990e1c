DAC output window on the routed database
========================================

Every dac_d pin must switch within 1.0 ns of each dac_clk edge at 8 pF. After uncertainty
this leaves -0.95 to +0.25 ns for data minus clock at the pins, a window of 1.20 ns. The
register pair and XNOR structure kept in :doc:`dac_clock` missed it in the whole sign-off
run on route-3 (:doc:`signoff_route3`) by -1.232 ns output setup and -0.207 ns output hold
at slow. This record covers three ECOs on copies of that routed database (``final.odb`` of
route-3, which is its ``eco_2.odb``), each made by ``flow/dac_port.tcl`` as committed for it
(1f6389c, 0d6db44 and e97d195 for attempts 1 to 3) and judged alone::

  BUILD_DIR=build/attempt_N THREADS=3 ECO_SOURCE=eco_2 ECO_TARGET=final \
    openroad -no_init -no_splash -threads 3 -exit flow/dac_port.tcl
  signoff run signoff/ramie.toml -D build=build/attempt_N --only timing --out build/attempt_N_signoff

The ECO places its new and moved cells with every other cell locked, updates the global
routes incrementally and routes the changed nets again. The spreads by contributor come
from ``scripts/dac_clock_structures.tcl`` with ``SPEF_DIR`` set to the parasitics folder of
each sign-off run, one corner a session, and match the sign-off slacks to 1 ps.

Floor set by the pads
---------------------

The 30 mA pad at 8 pF and a sharp input edge (0.1 ns) has these delays in the kit's
Liberty. With 5% variation on the data pad and on the clock pad, both data transitions
against one clock edge spread the offset by 2 x (1.05 x rise - 0.95 x fall). If the
falling dac_clk edge is delayed by exactly the pads' rise-fall difference, the worst edge
spreads by 1.15 x rise - 0.95 x fall instead. No structure can do better than these
figures, and the rest of the 1.20 ns is all that is left for the registers, the gates and
the tree below the common point.

.. list-table::
   :header-rows: 1

   * - corner
     - rise (ns)
     - fall (ns)
     - rise minus fall (ns)
     - variation, 10% of both (ns)
     - floor, one clock path (ns)
     - floor, falling edge delayed (ns)
   * - slow
     - 3.898
     - 3.728
     - 0.171
     - 0.763
     - 1.104
     - 0.942
   * - typical
     - 2.397
     - 2.071
     - 0.326
     - 0.447
     - 1.098
     - 0.789
   * - fast
     - 1.729
     - 1.372
     - 0.357
     - 0.310
     - 1.025
     - 0.685

The pads' rise-fall difference is twice as large at typical and fast as at slow, while
delay cells scale the other way, so a delay on the falling edge can match it exactly at one
corner only. At the input slew that an ``sg13g2_xor2_1`` gave them (0.57 ns rising), the
rise is 4.11 ns at slow and the one-path floor grows to 1.48 ns.

Attempts
--------

The attempts build on each other, and each ECO runs from the same route-3 database, so
that the script judged last is the whole change.

Attempt 1, a driver in front of every pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In route-3 each ``sg13g2_xor2_1`` and the ``sg13g2_xnor2_1`` drove its pad's 37 fF input
directly. A rising gate output reached the pad at 0.57 ns slew and a falling one at 0.36 ns,
and the pad's rise grows with its input slew, so data rising against a falling dac_clk edge
was the worst setup path and dac_clk rising against falling data the worst hold path::

   0.606    3.043 ^ u_core/u_dac_if/launch_rise[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.671    3.714 ^ u_core/u_dac_if/_74_/X (sg13g2_xor2_1)
   4.426    8.140 ^ g_dac_d[13].u_pad/pad (sg13g2_IOPadOut30mA)
  -1.232   slack (VIOLATED)

The first attempt puts one ``sg13g2_buf_8`` in front of each of the 15 pads, 33 um inside
the pad's c2p pin and within one row of its height, and changes nothing else. The pad
inputs now see 0.05 to 0.06 ns, and the same setup path reads::

   0.606    3.043 ^ u_core/u_dac_if/launch_rise[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.353    3.396 ^ u_core/u_dac_if/_74_/X (sg13g2_xor2_1)
   0.195    3.591 ^ dac_d_13_driver/X (sg13g2_buf_8)
   4.086    7.677 ^ g_dac_d[13].u_pad/pad (sg13g2_IOPadOut30mA)
  -0.822   slack (VIOLATED)

What is left in that path apart from the pads is the structure in front of them. The launch
register is clocked 0.277 ns after the dac_clk register (2.437 against 2.160 ns), since the
two hang on different leaves and levels of the adc_clk tree below a common point at
``clkbuf_1_1_2_adc_clk_core``. Its Q drives 62 fF (the pad's XOR 356 um away, the feedback
XOR and the scan link), against 15 fF on the dac_clk register, for 0.26 ns more
clock-to-output. The pins whose registers sit furthest from their pads (dac_d[4] and
dac_d[13], 300 and 356 um) are the late end of the window, and dac_d[0], whose registers
sit beside its pad, is the early end.

Attempt 2, one branch of the tree for the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt keeps the drivers and rebuilds what lies between the tree and the
gates. Both registers of every pin are placed beside its gate, one row above and one below
the driver's row, and each Q drives only its pad's gate and one ``sg13g2_buf_1`` beside it,
which takes over the feedback XOR and the scan link. The 32 registers leave the adc_clk
tree through one ``sg13g2_buf_16`` (``dac_port_clock``) on the leaf that had clocked the
dac_clk rising register, ``clknet_leaf_45_adc_clk_core``. It drives four leaf cells, an
``sg13g2_buf_8`` for the rising-edge registers and an ``sg13g2_inv_8`` for the
falling-edge ones in each half of the pad column (8 and 7 registers a leaf, within the
fanout limit of 8). The registers' own 15 inverters and 22 delay buffers from the tree
stage are removed. Every data and dac_clk path now meets at ``dac_port_clock``, and the
common-path credit grows from 0.24 to 0.31 ns at slow. The worst setup path reads::

   2.451 ^ dac_port_clock/X (sg13g2_buf_16)
   2.657 ^ dac_port_clock_lower_rise/X (sg13g2_buf_8)
   0.429    3.101 ^ u_core/u_dac_if/launch_rise[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.277    3.378 ^ u_core/u_dac_if/_38_/X (sg13g2_xor2_1)
   0.198    3.576 ^ dac_d_5_driver/X (sg13g2_buf_8)
   4.087    7.663 ^ g_dac_d[5].u_pad/pad (sg13g2_IOPadOut30mA)
  -0.519   slack (VIOLATED)

The offsets of the 14 pins now lie within 0.16 ns of each other at slow and 0.06 ns at fast
for each edge and transition, against 0.44 and 0.16 ns on route-3. What remains is the order
of the edges. Data rising against the falling dac_clk edge is the late end, and data
falling against the rising edge the early end, because the pads, the gates and the
drivers all rise more slowly than they fall. By edge the window reads (ns):

.. list-table::
   :header-rows: 1

   * - corner, dac_clk edge
     - setup slack
     - hold slack
     - delay that centres the edge (ns)
   * - slow, rising
     - -0.369
     - +0.198
     - 0.28
   * - slow, falling
     - -0.519
     - +0.366
     - 0.44
   * - fast, rising
     - -0.005
     - +0.372
     - 0.19
   * - fast, falling
     - -0.335
     - +0.729
     - 0.53

The new clock branch also made one scan link miss hold at fast (-0.007 ns, func and shift):
the last west adc_clk register of the chain, ``u_core/u_adc_if/capture_q[11]``, feeds
``launch_fall[13]`` on its scan input, and the port registers are now clocked later than
before.

Attempt 3, each dac_clk edge moved on its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window is 0.35 ns off centre (-0.95 to +0.25 ns), and the pads' rise-fall difference
puts the falling dac_clk edge's window later than the rising edge's, so each edge needs a
delay of its own between the XNOR and the register that makes it: the rising edge comes
from ``clock_fall`` and the falling edge from ``clock_rise``. The delays were chosen from
the table above and the Liberty delays of the candidate cells at about 8 fF, for the best
worst slack over slow and fast, with 5% variation on the new cells. The rising edge gets
two ``sg13g2_buf_1`` (0.28 ns at slow, 0.14 ns at fast) and the falling edge one
``sg13g2_buf_1`` and one ``sg13g2_dlygate4sd2_1`` (0.48 and 0.23 ns). The prediction was
-0.11 ns at worst for the rising edge (slow) and -0.14 ns for the falling edge (fast setup
and slow hold). Sign-off then read, by edge at slow, -0.173 ns setup and -0.037 ns
hold on the rising edge and -0.151 and -0.069 ns on the falling edge, and -0.182 ns setup
on the falling edge at fast. Cell delays shrink to about 0.46 of their slow value at fast, while the
window's offset of 0.35 ns and the pads' difference do not, so no chain of cells meets
every corner: the falling edge needs 0.44 ns at slow and 0.53 ns at fast. The attempt also
puts an ``sg13g2_dlygate4sd1_1`` in front of the scan input of each of the 32 port
registers for the scan link of attempt 2.

Results
-------

Worst DAC output setup and hold slack from each sign-off run (``--only timing``, ns). The
route-3 line is signoff-3.

.. list-table::
   :header-rows: 1

   * - database
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - route-3
     - -1.232 / -0.207
     - -0.853 / +0.026
     - -0.578 / +0.222
   * - attempt 1, pad drivers
     - -0.822 / +0.198
     - -0.597 / +0.285
     - -0.435 / +0.377
   * - attempt 2, port clock branch
     - -0.519 / +0.198
     - -0.430 / +0.278
     - -0.335 / +0.372
   * - attempt 3, edge delays
     - -0.173 / -0.069
     - -0.201 / +0.136
     - -0.182 / +0.279

The spread (1.20 ns minus both slacks) by contributor, from the judged sessions on each
run's own parasitics. Each row takes the 5% derates off one more group: first the 15 DAC
pads, then the cells between the tree and the pads (registers, the inverters that clock
them, gates, drivers and delay cells), then all of them.

.. list-table::
   :header-rows: 1

   * - ns, slow / fast
     - route-3
     - attempt 1
     - attempt 2
     - attempt 3
   * - spread as the checks count it
     - 2.639 / 1.557
     - 1.824 / 1.258
     - 1.521 / 1.163
     - 1.442 / 1.103
   * - removed by common-path credit
     - 0.494 / 0.189
     - 0.493 / 0.190
     - 0.660 / 0.275
     - 0.691 / 0.274
   * - variation on the DAC pads
     - 0.795 / 0.321
     - 0.761 / 0.307
     - 0.762 / 0.306
     - 0.762 / 0.307
   * - variation on registers, gates, drivers and delay cells
     - 0.180 / 0.072
     - 0.167 / 0.065
     - 0.159 / 0.063
     - 0.182 / 0.075
   * - variation on tree and wires after the credit
     - 0.077 / 0.047
     - 0.078 / 0.047
     - 0.005 / 0.005
     - 0.022 / 0.005
   * - spread without derates
     - 1.587 / 1.117
     - 0.818 / 0.839
     - 0.595 / 0.789
     - 0.476 / 0.716


The flow's own timing report
----------------------------

``flow/report_timing.tcl`` read -5.421 ns setup at slow and -4.392 ns hold at fast on the
DAC pins of route-3, where sign-off read -1.232 and +0.222 ns. With both corners loaded in
one session, OpenSTA gives the generated clock dac_clk a source latency that mixes them,
slow data against a fast strobe. The report now starts one openroad session for each corner,
with only that corner's libraries and its own scaled extraction, as sign-off does. Run on
route-3's final database (``BUILD_DIR=build/attempt_0 STAGE=final MODE=func``), it agrees
with sign-off to 4 ps:

.. list-table::
   :header-rows: 1

   * - DAC pins, setup / hold (ns)
     - slow
     - fast
   * - report before
     - -5.421 / -0.457
     - -0.657 / -4.392
   * - report now
     - -1.228 / -0.206
     - -0.574 / +0.221
   * - sign-off (signoff-3)
     - -1.232 / -0.207
     - -0.578 / +0.222

The eco stage prints its slack through the same ``report_clock_slack`` in one session with
both corners, so its dac_clk lines still mix them. Its repair does not act on them, since
``hold_dac_port`` excludes the DAC pins, and ``flow/lib/timing.tcl`` was left unchanged.

Port skew
---------

The new clock branch failed the port-skew item of the clocks check in attempts 2 and 3
(0.951 ns against 0.75 ns at slow): the 14 falling-edge port registers were clocked at
3.10 ns against a mean of 2.15 ns over the adc_clk registers, because the adc_clk pad falls
0.65 ns slower than it rises and the inverter leaves hung on the same leaf as the
rising-edge ones, where the tree stage had hung their inverters higher on the tree. Route-3
and attempt 1 passed it.

The kept script (commit a1783fc) gives the two inverter leaves a root buffer of their own,
an ``sg13g2_buf_16`` on the tree net that fed the old inverter of ``clock_fall``
(``clknet_1_1_2_adc_clk_core`` on route-3, against ``clknet_leaf_45_adc_clk_core`` for the
rising root). Each dac_clk edge still meets its own data at one buffer, since the data of
each edge comes from registers of that edge. It also marks the rebuilt registers, gates,
their output nets and the edge delays do-not-touch, so that the eco rounds leave them as
built. On a fresh copy of route-3 (``trials/dac4``, 6 threads) sign-off passed the clocks
check (22 of 22 items) and read::

  output_setup/func/slow_1p08V_125C: -0.16674 ns, launch_fall[7] to dac_d[7]
  output_hold/func/slow_1p08V_125C:  -0.072899 ns, launch_rise[11] to dac_d[11]
  output_setup/func/typ_1p20V_25C:   -0.19583 ns, launch_rise[7] to dac_d[7]
  output_setup/func/fast_1p32V_m40C: -0.18143 ns, launch_rise[7] to dac_d[7]

What was kept
-------------

Attempt 3 with the falling-edge root is kept in ``flow/dac_port.tcl``, since it has the
best worst slack of the three (-0.196 ns at typical, against -0.430 ns for attempt 2 and
-0.853 ns on route-3), and the spread at slow is about 1.44 ns against the 1.20 ns window
and the pads' floor of 1.10 ns. The flow runs it as the stage ``dac_port`` between
``route`` and ``eco_1``, so that the eco rounds repair what it changes around the port.
The window stays open, by about 0.17 ns setup and 0.07 ns hold at slow, 0.20 ns setup at
typical and 0.18 ns setup at fast. Most of what is left is the pads' own variation and
rise-fall difference, with the slower rise of the gates and drivers on top, and the
window's fixed offset, which delay cells can meet at one corner only.

Not run
-------

Only ``--only timing`` was run on the trial databases. No GDS was made from them, and DRC,
LVS, equivalence, antenna, routing and the benches were not run on them. The whole sign-off
run of the first build with the stage judges those. The placement of the moved cells was only as alike as the legalizer left it:
for six of the 15 pins (dac_clk and dac_d[5] to dac_d[9], dac_d[5] the most) a register or gate was
moved up to 48 um from its planned spot by cells already there. The delays of attempt 3
were chosen from Liberty tables, not from trial routes. Each detailed route of an ECO, the
antenna round included, redid pin access on the whole chip and took 22 to 45 minutes on 3
threads.
