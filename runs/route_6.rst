Build route-6, the first whole build with a 20% capacitance margin
====================================================================

``make THREADS=8 build/flow/final.gds build/flow/views/ramie_chip.lef`` ran on a clean
clone of commit 4414faf in an empty build folder, from 10:44 to 13:59 (3 h 15 min). The
RTL is c5f6981, as in route-4 and route-5. The sign-off run on it is :doc:`signoff_route6`.

Changes since route-5
---------------------

Only the eco stage (``flow/eco.tcl``) changed: ``repair_design`` in both eco rounds keeps
a capacitance margin of 20% (10% in route-5), as tried in :doc:`eco_cap_margin`. Every
other stage script and constraint file is the same as in route-5.

Stage times on 8 threads (s)::

  synth 79  floorplan 13  scan 3  global_place 333  stitch 25  place 428  cts 596  grt 273
  route 2208  dac_port 1210  eco_1 1739  eco_2 4163  open_nets 8  final 8  stream 25
  sealring 16  fill 243  views 307 (four sessions)

eco_2 took 69 minutes against 31 in route-5, since its antenna repair needed three rounds
(4 nets, then 1, then the same 1), and each round routes again in detail (about 11 minutes
each here).

Repeatability
-------------

The two builds first differ at the place stage. Its inputs are the same in both (equal
``place.md5`` stamps and an equal ``stitch.odb``), and its log gives the same repair and
slack figures, but its database is not the same. The reset and test trees were built in
another order, as the first tree line of each log shows::

  route-5  tree u_core/u_in_fifo/read_clear_n level 1: 2 sg13g2_buf_2
  route-6  tree scan_en_core level 1: 737 sg13g2_buf_2

The 1,653 tree buffers (1,447 ``sg13g2_buf_2``, 181 ``sg13g2_buf_4`` and 25
``sg13g2_buf_8``) and their output nets were therefore created in another order and carry
other names. Read with ``read_db``, the two ``place.odb`` hold the same 42,179 instances
with the same master, location and orientation, and every net connects the same pins once
the names are set aside. ``cts.odb`` differs from route-5's in the same names and in
nothing else, so the clock tree stage's report reads +0.156 ns at slow and +4.710 ns at
fast in both builds.

``flow/place.tcl`` orders the tree nets with ``lsort -unique`` on their OpenDB handles. A
handle such as ``_00116a2c81550000_p_odb__dbNet`` spells the net's address in memory from
its lowest byte, so the order follows the heap layout of the session and not the design.
Loading ``stitch.odb`` as the place stage does and printing that order gave 4 different
orders in 20 sessions on 1 thread and 3 in 10 sessions on 4 threads. Sorting the nets by
name would make the order repeatable. The flow of this build still sorts the handles, so
two builds of one commit can part at the place stage.

The global route itself repeats. ``flow/global_route.tcl`` was run again on 4 threads on
each build's own ``cts.odb``. Each run printed the figures of its build (3,296,217 um and
361,915 vias on route-5's database, 3,295,864 um and 361,908 vias on route-6's), its log
differed from the build's log only in the runtime line, and it wrote a ``grt.odb`` with
the same md5 sum as the build's own. The thread count is not the cause, since both builds
ran on 8 threads and the reruns on 4 gave the same results. Nor is a flow change, since
the only stage script changed between the two commits is ``flow/eco.tcl``. The router
read the same cells and connections under other names and in another order, and from
there the two builds differ. This build is therefore not the trial cap20, which reran the
eco rounds on route-5's routing. One effect on the datapath reset tree is traced in
:doc:`reset_tree`.

Slack by stage
--------------

Worst core_clk setup slack at the slow corner, func mode, from each stage's own report.

.. list-table::
   :header-rows: 1

   * - stage
     - route-5 (ns)
     - route-6 (ns)
   * - place
     - -0.012
     - -0.012
   * - cts
     - +0.156
     - +0.156
   * - grt, before its repair
     - -0.880
     - -0.942
   * - grt
     - -0.751
     - -0.503
   * - dac_port, extracted (eco_1's first report)
     - +0.066
     - +0.037
   * - eco_1, extracted (eco_2's first report)
     - +0.014
     - +0.096
   * - sign-off on the final database
     - +0.024 (signoff-5)
     - +0.092 (signoff-6)

The eco rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - what it did
   * - eco_1
     - 4 register clock pins buffered (lane 1, 0.193 to 0.205 ns at slow); 4 slew, 26
       fanout and 8 capacitance violations found against the margins, 42 buffers in 37
       nets and 4 resized cells; 60 hold buffers; every signal net routed again; antenna
       repair clean after 1 round (10 nets); 29 minutes
   * - eco_2
     - 3 fanout and 9 capacitance violations, 6 buffers in 11 nets; 5 hold buffers; every
       signal net routed again; antenna repair clean after 3 rounds; 69 minutes
   * - open_nets
     - no signal net without a wire, 8 s

Cell area by class
------------------

``scripts/area_classes.tcl`` on each database (um2, standard cells without fill).

.. list-table::
   :header-rows: 1

   * - class
     - place
     - cts
     - route
     - final
     - route-5 final
   * - logic
     - 665,268
     - 694,759
     - 695,347
     - 695,382
     - 695,376
   * - clock tree
     - 0
     - 69,078
     - 69,078
     - 68,815
     - 68,815
   * - hold
     - 0
     - 6,728
     - 7,479
     - 8,540
     - 8,573
   * - setup buffers
     - 38
     - 1,660
     - 1,711
     - 1,711
     - 1,711
   * - electrical
     - 47,871
     - 49,050
     - 49,586
     - 49,920
     - 49,691
   * - scan links
     - 218
     - 218
     - 218
     - 218
     - 218
   * - DAC port
     - 0
     - 0
     - 0
     - 1,217
     - 1,217
   * - antenna diodes
     - 0
     - 0
     - 1,747
     - 1,921
     - 1,742
   * - tie cells
     - 7,425
     - 7,425
     - 7,425
     - 7,425
     - 7,425
   * - total
     - 720,819
     - 828,918
     - 832,590
     - 835,148
     - 834,767

The 20% margin costs 229 um2 of electrical repair over route-5.

Electrical result
-----------------

``signoff run signoff/ramie.toml --only electrical,slack --out build/signoff/pre6`` on the
final database passed every electrical item in both modes at all three corners: no pin over
the slew, capacitance or fanout limits. Its one failure was the pending row
``ramie:electrical``, under which nothing failed any more, so the row was removed before
the whole sign-off run. The same run read the DAC window as the only open slack item
(-0.107 ns setup and -0.118 ns hold at slow).

What was not run
----------------

The shift mode is not repaired by any stage. The flow's own timing report of the final
database (``make build/flow/reports/final_timing.rpt``) was not run, since sign-off times
the same database.
