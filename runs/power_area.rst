Power and area recovery
=======================

Release 1.3 rebuilds the base with the same RTL, bench, constraints and outline, at lower
power and standard-cell area. The goals in ``signoff/ramie.toml`` and
``signoff/ramie_clip.toml`` are ``power_mw`` at most 24.5 mW and ``cell_area_um2`` at most
801,000 um2, 8% and 4% below release 1.2.

Release 1.2
-----------

Power is the sign-off figure: the typical corner, the workload run (``test=workload``,
``seed=1``) for activity, and the extracted parasitics of the final database. The groups are
the sign-off command's own. The release run of d6df315 gave these (signoff-8 for ramie,
signoff-clip-8 for ramie-clip).

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - ramie
     - ramie-clip
   * - clock network
     - 11.209
     - 11.220
   * - sequential
     - 5.707
     - 5.719
   * - combinational
     - 1.368
     - 1.370
   * - SRAMs
     - 1.191
     - 1.191
   * - pads
     - 7.119
     - 7.119
   * - total
     - 26.594
     - 26.618

``scripts/area_classes.tcl`` sorts each standard cell by the flow step that added it. With
``POWER`` set to the sign-off power table (``power/instances.tsv``) it also sums the power of
each class. Pads and SRAMs are apart, and the registers count as logic.

.. list-table:: Area (um2) and power (mW) by class, route-8 final database
   :header-rows: 1

   * - class
     - area
     - power
   * - logic
     - 695,392
     - 6.587
   * - clock tree
     - 68,815
     - 10.902
   * - hold buffers
     - 8,491
     - 0.025
   * - setup buffers
     - 1,711
     - 0.005
   * - electrical buffers
     - 49,722
     - 0.691
   * - scan links
     - 218
     - 0.007
   * - DAC port
     - 1,217
     - 0.068
   * - antenna diodes
     - 1,851
     - 0
   * - tie cells
     - 7,425
     - 0
   * - pads
     -
     - 7.119
   * - SRAMs
     -
     - 1.191
   * - total
     - 834,842
     - 26.594

ramie-clip's database reads the same within 0.3% in every class.

Cuts and trials
---------------

The clock tree is the largest share that the flow can change. Its cells, counted on
route-8's cts database with ``scripts/stage_power.tcl`` (which reads that database at
26.613 mW, against 26.594 mW by sign-off on the final one), are these:

.. list-table:: Clock tree of route-8 at the tree stage
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - leaves of the free-running tree (``sg13g2_buf_16``)
     - 240
     - 4.79
   * - upper levels of the free-running tree (``sg13g2_buf_16``)
     - 205
     - 4.38
   * - trunk (``sg13g2_buf_16``)
     - 9
     - 0.23
   * - buffers below clock gates (``sg13g2_buf_16``)
     - 1,493
     - 0.49
   * - clock gates
     - 163
     - 0.31
   * - padding buffers (``sg13g2_buf_1``)
     - 492
     - 0.38

The tree builder gives every buffer that it adds the size of its characterization buffer,
the largest of the list, so each leaf that drives eight registers is a ``sg13g2_buf_16``.
The 1,493 buffers below clock gates take 67,700 um2, although their registers mostly hold
during the workload. After the tree is built, ``pad_early_registers`` puts a
``sg13g2_buf_1`` in front of every core_clk register that arrives more than 0.45 ns before
the latest one, to hold core_clk skew inside its limit, so anything that spreads the
arrivals costs one buffer for each register that it leaves early.

Three cuts were planned:

.. list-table::
   :header-rows: 1

   * - cut
     - expected area (um2)
     - expected power (mW)
     - judged at
   * - smaller clock buffers at the leaves and below the gates
     - -30,000 to -50,000
     - -2 to -3
     - the tree stage
   * - tie cells shared within the fanout limit of 8
     - -5,000
     - 0
     - placement
   * - one padding buffer for a whole early leaf
     - -3,000
     - -0.5
     - the tree stage

Each trial ran the clock stage (``flow/clock.tcl``) on route-8's ``place.odb`` at 4
threads, then ``flow/report_clock.tcl`` at both corners and ``scripts/stage_power.tcl``.
Arrivals in the padding column are the late, derated arrivals that the padding reads.

.. list-table:: Clock-tree trials on route-8's placement
   :header-rows: 1

   * - trial
     - change
     - core_clk registers padded in the first pass, latest arrival
     - result
   * - route-8
     - none
     - 342, 3.589 ns
     - 828,918 um2, 26.613 mW, core_clk 3.176 ns insertion and 0.560 ns skew at slow
   * - t1, t3, t7
     - the tree builder's sink buffer ``sg13g2_buf_4``, ``_2`` or ``_8``
     - 3,527, 4,316 and 2,753, at 4.165, 4.293 and 4.027 ns
     - stopped. Every leaf was slower and the gated subtrees slower still
   * - t8
     - buffer distance 200 um
     - 2,204, 3.818 ns
     - stopped. Fewer levels, but the wires between them slowed the gated subtrees
   * - t12
     - leaves and gated subtrees resized to ``sg13g2_buf_8`` after the tree is built
     - 1,467, 3.615 ns
     - 798,131 um2 and 25.763 mW. The leaves saved 1.55 mW, and 1,717 padding buffers took 1.65 mW of it back
   * - t16
     - t12, with one padding buffer in front of a leaf whose registers are all early
     - 1,467 registers, 630 buffers (227 before leaves), 3.615 ns
     - 791,663 um2 and 25.199 mW, core_clk 3.140 ns and 0.524 ns at slow, +0.116 ns setup
   * - t20
     - t16 with free-running leaves of ``sg13g2_buf_4``
     - 2,567 registers, 1,043 buffers, 3.756 ns
     - stopped. The weaker leaves spread their own registers
   * - t23
     - t16 with the 22 buffers above leaves at ``sg13g2_buf_8``
     - 2,370 registers, 977 buffers, 3.730 ns
     - stopped

t16 was kept. Its clock tree at the tree stage:

.. list-table:: Clock tree of t16 at the tree stage
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - leaves of the free-running tree (``sg13g2_buf_8``)
     - 201
     - 2.56
   * - leaves that also drive a buffer (``sg13g2_buf_16``)
     - 39
     - 0.72
   * - upper levels of the free-running tree
     - 205
     - 3.98
   * - buffers below clock gates (``sg13g2_buf_8``)
     - 1,493
     - 0.29
   * - padding buffers
     - 822
     - 1.09

The tie cells were judged at placement on route-8's ``scan.odb`` (trial t11):
``repair_tie_fanout`` made 281 high and 747 low tie cells, which 116 and 169 cells now serve,
and the tie area fell from 7,425 to 2,032 um2 with the same slack. Trial t19 added the SRAM
pin diodes (292 of them, 1,589 um2) and placed with core_clk at +0.110 ns against -0.012 ns.

From t16 and t19 the new base was expected near 795,000 um2 and 25.2 mW. The whole
build (route-9, then route-10 in the first release run, :doc:`release_13`) came out lower,
since the tie sharing and the name-ordered padding also shortened the tree: route-10 reads
783,614 um2 at the tree stage and 789,422 um2 at the end, and sign-off's power check reads
24.488 mW on ramie and 24.497 mW on ramie-clip (clip-10), against 26.594 and 26.618 mW in
release 1.2. Both goals are met in both configurations, power with little to spare.

Measured savings on the final database against release 1.2 (route-8):

.. list-table::
   :header-rows: 1

   * - cut
     - area (um2)
     - power (mW)
     - measured by
   * - clock leaves and gated subtrees at ``sg13g2_buf_8``, one padding buffer per early leaf
     - -25,164 (clock tree class)
     - -2.029 (clock tree class)
     - route-10 against route-8, area_classes.tcl with the sign-off power tables
   * - tie cells shared by up to 8 loads within 40 um
     - -5,400
     - 0
     - the same
   * - diodes before SRAM input pins
     - +1,589 at placement
     - 0
     - route-10's place stage
   * - less upsizing and hold repair after the tree (a result, not a cut)
     - -15,241 logic, -1,110 hold
     - -0.071 logic
     - route-10 against route-8

What is left is mostly fixed by the design: 7.12 mW in the pads (the DAC's 30 mA pads at
8 pF), 5.69 mW in the registers' own clock pins, the upper levels of the free-running tree,
and the padding that the gated subtrees' late arrivals call for.

The first release run did not release: the flow's hold repair, which read only the
functional constraints, left a shift-mode hold miss of 0.050 ns at five ADC capture
registers, and the ECO database has two core_clk trunk nets open. The causes, the second
build (route-11, whose ECO read 24.504 mW) and the release run are in :doc:`release_13`.
