Derivative trials: ramie9-t1 and ramie9-t2
==========================================

ramie9-t1 is the first build of the derivative ``ramie9`` (*Ramie plan*, Nine-reflector
derivative) through global placement, placement and the clock stage, in a scratch folder
with the flow of this commit and ``flow/ramie9/setup.tcl``. Its sources equal those of
``make ramie9-source`` (``diff -r`` of the RTL). The clock stage was judged there before
any routing, and the derivative was not routed.

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 47,648 standard cells (7,696 registers, 10 SRAMs, 780,584 um2) in 41 s.
The floorplan's rule sized the core at 1,879.20 x 1,882.44 um and the die at 2,562 um
(6.56 mm2 against the limit of 6.58 mm2)::

  core 1879.20 x 1882.44 um for 780707 um2 of cells, 111709 um2 of scan twins and 872347 um2 of macros at 52%

Global placement took 184 to 210 s at 6 and 8 threads and held 966,551 um2 of cells
(52.0% with the macros). The arrangement is the plan's: the lanes' multipliers and NCOs
west of the lane column, ``regs`` below the RCS cluster (the north band is too small for
it), the update engine around the cluster, the combiner and output FIFO in the east strip
and the input FIFO at the west edge. The placer's routing estimate read a total overflow of
502 in 11.4% of its tiles (base: 246). Stitching put 2,425, 2,425, 2,424, 322 and 145
registers on the five chains, and the floorplan checks of ``make ci-flow`` passed
(utilization 52.0%, macro spacing, pad sides, chain order). ``signoff run --early`` on the
stitched database passed (``SIGNOFF PARTIAL``, 4 passed). The placement stage read core_clk
setup +0.062 ns at slow with ideal clocks, after 327 s.

Clock stage
-----------

The figures below are register clock arrivals at slow on placement parasitics, counted
from the pad's core-side pin (the input pad adds 0.442 ns before it), over all 7,274
core_clk registers, before the flow pads early registers. The plan's budget is 3.2 ns of
insertion and 0.5 ns of skew (limits 3.5 and 0.6 ns).

.. list-table::
   :header-rows: 1

   * - probe
     - trunk
     - min
     - p10
     - mean
     - max
   * - P3
     - the base's single trunk, 9 x ``sg13g2_buf_16`` over 1,747 um to the sink centre
     - 2.780
     - 2.943
     - 3.185
     - 3.592
   * - P1
     - four branches (three lanes, west part), the tree builder's root buffers removed,
       branches balanced on their latest register
     - 2.353
     - 2.660
     - 2.840
     - 3.236
   * - P2
     - eight branches (each lane's column and band, west part in two)
     - 2.429
     - 2.805
     - 2.992
     - 3.254
   * - P4
     - as P1, late gates advanced before the branches are balanced
     - 2.369
     - 2.739
     - 3.000
     - 3.347
   * - P5
     - as P1, clusters of 100 um and buffers every 150 um in the trees below the branches
     - 2.288
     - 2.821
     - 2.902
     - 3.244

The branched trunk takes 0.35 ns off the latest register against the base's trunk on the
same placement, which confirms the plan's extrapolation for the single trunk (3.3 to
3.65 ns). More branches did not help (P2): the tree below each branch still spreads by
0.3 to 0.8 ns, from gated subtrees and the width of each region. The lane 0 branch decides
the insertion delay: 14 buffers over 2,661 um put its end at about 1.7 ns, and the tree
below it adds about 1.5 ns. The first full run of the clock stage, with branches balanced
on their mean, the root buffers kept and clock gate groups of 48, read an insertion delay
of 3.668 ns and a skew of 0.627 ns at slow (``make clock``), and its step that pads early
registers added 4,572 buffers in six passes (route-18: 147), since most registers lay more
than 0.45 ns before the latest. The trace of the latest register showed where the time
went::

  u_pad_core_clk/p2c                                  0.442
  clkbuf_1_0__f_core_clk_core/X                       0.717   tree builder's root tree
  core_clk_trunk_lane1_1_delay_3_1/X                  1.199   five balance buffers
  core_clk_trunk_lane1_10/X                           2.440   branch end
  clkbuf_leaf_3_core_clk_trunk_lane1_10_net/X         3.481   tree below the branch
  u_core/lane_slot\[2\].u_lane/shadow_bank\[0\].u_shadow_gate/u_cell/GCLK   3.671
  clkbuf_3_3_0_u_core\/lane_slot\[2\]...entry_clk/X    4.107   gated subtree, three levels

The flow was changed accordingly: the root buffers are taken out, branches are balanced on
their latest register, and clock gate groups hold 32 registers in the derivative. P5's
tree settings gave the tightest distribution (10% of the registers more than 0.42 ns
before the latest) at the same insertion delay, and were kept in ``flow/ramie9/setup.tcl``.

The clock stage with P5's settings then moved late gates up their trees as in the base,
and the latest register went from 3.244 to 3.366 ns, since each moved gate loads an upper
net of its branch's tree and delays every register below it. Padding then needed 3,223
buffers. The derivative therefore moves no core_clk gate (``advance_clocks``), and the
stage up to the tree database (P6) gave, by ``flow/report_clock.tcl``:

.. list-table::
   :header-rows: 1

   * - group
     - slow min
     - slow max
     - slow skew
     - fast max
     - fast skew
   * - core_clk, 7,274 registers
     - 2.659
     - 3.207
     - 0.547
     - 1.664
     - 0.391
   * - core_clk SRAM pins, 13
     - 2.587
     - 3.060
     - 0.474
     - 1.512
     - 0.206
   * - adc_clk capture registers, 24
     - 1.902
     - 2.101
     - 0.199
     - 1.201
     - 0.166
   * - adc_clk DAC launch registers, 30
     - 2.145
     - 2.472
     - 0.327
     - 1.444
     - 0.168

Padding took 492 buffers in six passes (route-18: 147). On route-18 the tree stage read
3.017 and 0.523 ns, and the final database 2.949 and 0.470 ns, so the derivative's tree
meets the insertion budget of 3.2 ns within about 0.01 ns at this stage and its skew stays
under the 0.6 ns limit but over the 0.5 ns budget. The adc_clk east group's mean arrives
0.515 ns after the west group's at slow (0.363 at fast; route-18's tree stage 0.197),
against the plan's 0.3 ns, because the DAC launch registers sit 261 um further east than
in the base. Sign-off's limit on port registers, 0.75 ns from the mean of all adc_clk
registers, is not yet at risk (the latest DAC launch register 0.60 ns after that mean).

Not run
-------

For ramie9-t1: detailed routing and the later stages (ramie9-t2 below goes on from the same
settings).

ramie9-t2: the derivative to GDS and sign-off
---------------------------------------------

ramie9-t2 is ``make THREADS=7 signoff-ramie9`` in the work tree's build folder at
7a2b806, whose flow inputs are those of the closing commit of this work, from 16:45. Its
stages took 40 s (synthesis), 207 s (global placement), 332 s (placement), 537 s (tree),
188 s (global route), 1,262 s (detailed route), 583 s (DAC port), 1,591 and 1,633 s (the
two eco rounds) and about 4 minutes for fill, seal ring, GDS and views, 1 h 45 min in all.
Global routing read no overflow on any layer (Metal2 34.4%, Metal3 29.5%, Metal4 12.4%,
Metal5 5.9% of their resources) and core_clk setup -0.590 ns at slow on its estimate
(route-18: -0.381 ns). Detailed routing ended with no violation. The tree stage equalled
ramie9-t1's P6 figure for figure.

The make stopped at the derivative's skew table, which failed (below), so the sign-off
command and the project's checks were then run by hand on the same database:
``signoff run signoff/ramie9.toml`` and ``scripts/run_checks.sh``, and the picture by
``make runs/ramie9_chip.png``.

The project's checks pass 6 of 7 on the final database::

  PASS clock_insertion: slow insertion 3.168 skew 0.527 capture 0.171 launch 0.329 groups 0.192; fast insertion 1.408 skew 0.237 capture 0.086 launch 0.121 groups 0.074
  FAIL skew_table: slow rise-edge lanes spread 0.684 ns > 0.4; slow fall-edge lanes spread 0.765 ns > 0.4
  PASS utilization: 49.9% (cells 892416 um2, macros 872347 um2, core 3537481 um2), limit 52%
  PASS scan_shift: chains of 2425, 2425, 2424, 322, 145 registers each shift through in exactly their length

core_clk insertion meets the plan's budget of 3.2 ns, and skew stays 0.027 ns over the
0.5 ns budget and under the 0.6 ns limit. The adc_clk groups' means now lie 0.192 ns apart
at slow on extracted parasitics.

The ADC lane table fails because the tree stage's hold repair, which holds the adc_d
inputs to the shift mode's minimum input delay of 2.0 ns, put an ``sg13g2_dlygate4sd3_1``
in front of only some capture registers (12 cells, on one or both registers of a lane).
Those lanes read 1.72 ns from pad to register at slow and the others 1.03 ns, so the
offsets of data minus clock spread by 0.684 ns on the rising edge and 0.765 ns on the
falling edge. In route-18 every lane got such a cell (17 in ``u_adc_if``), and its lanes
read 1.720 ns alike. The derivative's capture clocks arrive 0.2 to 0.4 ns earlier than the
base's (2.128 to 2.299 ns at slow against about 2.5 ns), which leaves each lane close to
the repair's margin, so the repair picks lanes by small differences. Lanes that are held
to one structure, each with the same delay cell or none, are the next change; it was not
made in this work.

Sign-off, signoff run on the final database (``build/signoff/ramie9``):

::

  SIGNOFF FAIL ramie9 (not signed off): 27 passed; failed: parasitics, record; open: slack; not applicable: frozen, rebuilt, levels, faults

DRC (3 of 3, 54 minutes), LVS (24 of 24), routing, antennas, electrical, clocks, crossings,
equivalence, the bench on RTL and netlists, coverage, the mutants check, power, static
drop and the goals pass. Power reads 29.174 mW (goal 31.3 mW; clock 12.087 mW, pads
6.645 mW) and standard-cell area 1,083,246 um2 (goal 1,095,000 um2, estimate in the plan
1,083,656 um2), with a static drop of 0.34% (4.1 mV) on the worse rail. Three checks do not
pass:

- slack: the DAC window (output setup -0.146 ns and hold -0.055 ns at slow, setup -0.190
  ns at typical and -0.175 ns at fast), listed as for the base, and core_clk setup at slow
  on 3 of 16,140 endpoints, worst -0.035 ns from lane 2's ``delayed_sample[22]`` to its
  multiplier's ``high_im[19]``. The eco rounds repair to a margin of 0.1 ns on the flow's
  own extraction and read +0.004 ns after the first round, so they were short of sign-off
  here.
- parasitics: ``spare_27_tie_3_net`` (a spare module's tie cell to five spare gate
  inputs) has no or partial parasitics at every corner, while routing and LVS pass. Its
  wire exists from detailed routing on. The cause was not traced.
- record: ``runs/signoff.csv`` has no row for ``ramie9``, since this run was not made with
  ``--record``, as a release run is.

Worst slack by clock (ns), signoff-ramie9-t2:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk setup / hold
     - adc_clk setup / hold
     - spi_sck setup / hold
     - dac_clk setup / hold
   * - func, slow
     - -0.035 / +0.153
     - +1.609 / +0.159
     - +6.713 / +0.475
     - -0.146 / -0.055
   * - func, typical
     - +3.063 / +0.092
     - +1.677 / +0.091
     - +9.647 / +0.273
     - -0.190 / +0.127
   * - func, fast
     - +4.863 / +0.051
     - +1.720 / +0.045
     - +11.143 / +0.157
     - -0.175 / +0.273
   * - shift, slow
     - +20.538 / +0.153
     - +2.002 / +0.159
     - +1.713 / +0.475
     - not timed
   * - shift, typical
     - +24.049 / +0.092
     - +4.744 / +0.091
     - +4.647 / +0.273
     - not timed
   * - shift, fast
     - +25.852 / +0.051
     - +6.132 / +0.045
     - +6.143 / +0.157
     - not timed

Utilization is 49.9% at scan insertion (the project's check) and 55.3% on the final
database (sign-off). The plan's lane column, east strip and RCS cluster are kept, since
global routing found no overflow and the paths that miss lie inside a lane's multiplier,
not between regions.

Not run: a release run (one ``make signoff`` from a clean checkout), ``make compare-release``
for the derivative, and any fix of the three open items.
