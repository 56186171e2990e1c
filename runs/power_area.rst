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
registers, and the ECO database has two core_clk trunk nets open. The causes, the builds
that followed (route-11 to route-13, whose ECOs read 24.504 to 24.511 mW) and the release
run route-14 are in :doc:`release_13`. The last cut, below, was found after route-13.

Dummy loads of the tree builder
-------------------------------

route-12 and route-13 read 24.489 and 24.492 mW, and the ECO adds 0.019 mW, so ramie-clip
stayed 0.007 to 0.011 mW over the goal (:doc:`release_13`). The clock network of route-13's
final database, split by the part of the tree that each cell serves (a walk of the tree from
the core_clk pad, with each cell's power from sign-off's ``power/instances.tsv`` of that
run), reads:

.. list-table:: Clock cells of route-13, final database
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - core_clk trunk (``sg13g2_buf_16``)
     - 9
     - 0.221
   * - core_clk free-running tree above the leaves (``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 93, 45
     - 2.880, 0.762
   * - core_clk free-running leaves, which drive registers (``sg13g2_buf_16``, ``sg13g2_buf_8``)
     - 49, 118
     - 1.334, 1.710
   * - clock gates (``sg13g2_slgcp_1``)
     - 163
     - 0.304
   * - buffers below clock gates (``sg13g2_buf_8``)
     - 1,469
     - 0.287
   * - adc_clk and spi_sck trees
     - 144
     - 0.832
   * - dummy loads, ``sg13g2_buf_16``
     - 32
     - 0.460
   * - dummy loads, ``sg13g2_buf_8``
     - 19
     - 0.159
   * - dummy loads, inverters (``sg13g2_inv_1`` to ``sg13g2_inv_16``)
     - 233
     - 0.079

The tree builder hangs a dummy load on a clock net that is lighter than its neighbours, so
that their delays match; its output is left unconnected and only its input capacitance
counts. Where the builder took a buffer for it, the buffer's output stage still switches at
every clock edge: a dummy ``sg13g2_buf_16`` takes 14.4 uW for 17.0 fF of input, while an
``sg13g2_inv_8`` (22.5 fF) takes 2.3 uW and an ``sg13g2_inv_4`` (11.2 fF) 1.1 uW on the same
run. Since cdc6d83 the tree stage replaces each dummy buffer by the inverter of the nearest
input capacitance at the slow corner (``lighten_dummy_loads`` in ``flow/lib/clock.tcl``):
``sg13g2_buf_16`` by ``sg13g2_inv_8`` (+5.3 fF) and ``sg13g2_buf_8`` by ``sg13g2_inv_4``
(+2.6 fF). These nets are driven by ``sg13g2_buf_8`` and ``sg13g2_buf_16`` cells, whose
delay grows by about 0.2 ps per fF, so the tree's balance holds within about 1 ps. The
expected saving was about 0.52 mW on the final database (51 cells at 12.1 and 7.3 uW less)
and about 1,100 um2.

Trial t24 ran the tree stage of cdc6d83 on route-13's ``place.odb`` at 4 threads, then
``flow/report_clock.tcl`` at both corners and ``scripts/stage_power.tcl`` with the activity
of route-13's sign-off run, on its tree database and on route-13's:

.. list-table:: Tree stage of route-13 and of trial t24
   :header-rows: 1

   * - figure
     - route-13
     - t24
   * - dummy loads replaced
     - none
     - 32 ``sg13g2_buf_16``, 19 ``sg13g2_buf_8``
   * - core_clk registers padded, latest arrival
     - 505 registers, 129 buffers, 3.451 ns
     - the same
   * - core_clk insertion min / max, skew at slow (nominal delays)
     - 2.487 / 3.054 ns, 0.567 ns
     - 2.487 / 3.054 ns, 0.567 ns
   * - core_clk at fast
     - (not run)
     - 1.180 / 1.547 ns, 0.367 ns
   * - design area (the tree stage's log, with pads and SRAMs)
     - 1,425,787 um2
     - 1,423,722 um2
   * - power by ``scripts/stage_power.tcl`` (placement parasitics)
     - 24.563 mW (clock network 9.197)
     - 23.654 mW (clock network 8.288)
   * - core_clk worst setup after the tree stage's repair (func, slow)
     - +0.421 ns
     - +0.421 ns

The saving at the tree stage (0.909 mW) is larger than the 0.52 mW expected from the
dummies alone. ``resize_clock_buffers`` gives a free-running buffer the leaf size
(``sg13g2_buf_8``) only when it drives no other buffer, so a leaf whose only buffer load was
a dummy ``sg13g2_buf_16`` or ``sg13g2_buf_8`` had stayed a ``sg13g2_buf_16``. With the
dummies now inverters, the stage resized 1,740 clock buffers against route-13's 1,694: 46
more leaves at ``sg13g2_buf_8``, with the same padding and the same insertion at both ends.

The release run of cdc6d83 (route-14 and clip-14, :doc:`release_13`) measured the cut on
the final database, against route-13 (built from the same placement, with buffer dummies),
by ``scripts/area_classes.tcl`` with each run's sign-off power table:

.. list-table::
   :header-rows: 1

   * - cut
     - area (um2)
     - power (mW)
     - measured by
   * - dummy loads as inverters, and the 46 leaves that this lets the resize reach
     - -2,092 (clock tree class), -1,638 in all
     - -0.907 (clock tree class), -0.908 in all
     - route-14 against route-13

Sign-off's power check reads 23.584 mW on ramie and 23.602 mW on ramie-clip, and its goals
check 788,103 and 788,337 um2: 0.92 and 0.90 mW under the 24.5 mW goal, 12,900 and 12,700
um2 under the 801,000 um2 goal. Against release 1.2 (26.594 and 26.618 mW, 834,842 and
835,108 um2) that is 11.3% less power and 5.6% less standard-cell area. core_clk insertion
and skew at slow read 3.083 and 0.582 ns against 3.078 and 0.590 ns on route-13.
