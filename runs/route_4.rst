Fourth full pass, route-4
=========================

Run route-4 took RTL c5f6981 to the GDS on 8 threads in ``build/flow``, with the flow of
commit a1783fc. Synthesis, floorplan and scan insertion ran on the first start of the run
(22:18), and the stages from global placement on ran again from 00:00 on the placement and
tree changes below. The whole sign-off run on it is :doc:`signoff_route4`.

Changes since route-3
---------------------

* The update engine's multiplies and its range and phase advances were pipelined again
  (:doc:`update_engine`). The pass takes 41 core cycles instead of 38.
* Every SRAM input that is not tied gets a buffer in front of its pins, held there during
  global placement, and the reset and test nets are built as trees at placement
  (:doc:`place_sram_fanout`). 282 input buffers were placed. The datapath reset tree has 3
  levels and scan_en 4.
* Gate clones late by 0.1 ns or more move up their tree, to the level nearest their
  lateness (the threshold was 0.25 ns).
* Setup repair at global routing only sizes and swaps. With buffering it had strung 30
  ``sg13g2_buf_1`` in a row on a lane's accumulator, 4 ns of the path, and removing the
  chain crashed the global router with the routes open and closed alike::

    92 chained rebuffers removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin

* The DAC port is rebuilt on the routed database by the new stage ``dac_port``
  (:doc:`dac_window`) before the two eco rounds.

Slack by stage
--------------

Worst core_clk setup slack at the slow corner, func mode, from each stage's own report
(placement and global-route parasitics up to grt, the eco stage's extraction after).

.. list-table::
   :header-rows: 1

   * - stage
     - route-3 (ns)
     - route-4 (ns)
   * - place
     - +0.006
     - -0.012
   * - cts
     - -0.100
     - +0.156
   * - grt, before its repair
     - -0.790
     - -0.880
   * - grt
     - -1.849
     - -0.751
   * - route, extracted (eco_1's first report)
     - -1.570
     - not read alone
   * - dac_port, extracted (eco_1's first report)
     -
     - +0.076
   * - eco_1, extracted (eco_2's first report)
     - -0.350
     - +0.016
   * - sign-off on the final database
     - -0.148 (signoff-3)
     - +0.070 (signoff-4)

The routed database met core_clk setup on the flow's own extraction before any eco round,
so the eco rounds are no longer needed for setup. At global routing the worst paths were
the lanes' complex multiply (``u_mac/high_im`` from ``u_coef_im/product``, -0.56 ns on
global-route parasitics), one 12 x 9 bit slice product and its pair add in one stage.
Extraction gave them back their pessimism, and they passed at sign-off, but they are now
the slowest logic in the chip.

The eco rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - what it did
   * - dac_port
     - the DAC port rebuilt (15 pad drivers, two clock roots and four leaves, edge delays,
       32 scan-input delays), 15 inverters and 22 delay buffers of the tree removed, one
       antenna round, 22 minutes
   * - eco_1
     - no chained rebuffers to remove, 4 register clock pins buffered (lane 1, 0.204 to
       0.217 ns at slow), no SRAM input over 0.55 ns, 38 buffers and 2 resized cells for
       slew, capacitance and fanout, 58 hold buffers, 45,244 nets routed again, 40 minutes
   * - eco_2
     - 1 buffer and 2 resized cells, 4 hold buffers, 45,425 nets routed again, one antenna
       round, 30 minutes

Cell area by class
------------------

``scripts/area_classes.tcl`` on each database (um2, standard cells without fill). The class
follows from the names that the flow and the repair commands give new cells, and every
other cell counts as logic, resized or not.

.. list-table::
   :header-rows: 1

   * - class
     - route-3 place
     - route-3 final
     - route-4 place
     - route-4 final
   * - logic
     - 659,952
     - 689,750
     - 665,268
     - 695,367
   * - clock tree
     - 0
     - 61,628
     - 0
     - 68,815
   * - hold
     - 0
     - 9,422
     - 0
     - 8,540
   * - setup buffers
     - 252
     - 2,645
     - 38
     - 1,709
   * - electrical (repair, SRAM input buffers, reset and test trees)
     - 43,150
     - 45,518
     - 47,871
     - 49,705
   * - scan links
     - 218
     - 218
     - 218
     - 218
   * - DAC port
     - 0
     - 0
     - 0
     - 1,217
   * - antenna diodes
     - 0
     - 1,170
     - 0
     - 1,829
   * - tie cells
     - 7,425
     - 7,425
     - 7,425
     - 7,425
   * - total
     - 710,996
     - 817,775
     - 720,819
     - 834,825

From placement to the final database the area grows by 114,006 um2 (16%). The clock trees
are 68,815 um2 of it, and logic grows by 30,099 um2, almost all at the tree stage, whose
repair keeps 0.5 ns of setup margin for the pessimism of global routing. With setup met on
the routed database before any repair, that margin and the second eco round are the first
candidates to take out. Neither was changed in this run.

An open net
-----------

The first whole sign-off run on this build was stopped after its parasitics check failed
on one net::

  fail slow_1p08V_125C: 1 of 45442 loaded nets have no or partial parasitics (unrouted or
  open?): u_core/lane_slot\[1\].u_lane/u_coef_re/net15568

It is the output of the clock-pin buffer that eco_1 gave lane 1's
``u_coef_re/product[11]`` (``clock_slew15569``), and it had neither a guide nor a wire in
eco_1 and eco_2. The eco stage inserts those buffers before its incremental global route
starts, so a new net that no later step changes gets no guide, and the detailed router
leaves it. The three other clock-pin buffers of eco_1 were moved by legalization and got
guides. Taking a pin off and putting it back inside an incremental route did not give the
net a guide either. The new stage ``open_nets`` (``flow/open_nets.tcl``) finds every
signal net without a wire after eco_2, routes the chip globally again for their guides and
runs the detailed router, which keeps every existing wire::

  1 signal nets without a wire
  routing u_core/lane_slot\[1\].u_lane/u_coef_re/net15568, 5 guides
  [INFO DRT-0195] Start 3rd guides tiles iteration.
      Completing 100% with 0 violations.
  antenna repair: clean after 0 rounds

It took 9 minutes. Starting the incremental route in the eco stage before the buffers are
inserted would remove the cause, but that was not changed, since it would have rerun both
eco rounds.

What was not run
----------------

The shift mode is not repaired by any stage (sign-off reads it). ``scan_en`` has 8 levels
after routing against 4 at placement, added by later repairs that were not traced. The
eco rounds repair slew against the Liberty limit with no margin, and left one lane 1 net at
2.61 ns by sign-off's extraction, against its limit of 2.5 ns (:doc:`signoff_route4`).
