Release build, route-5
======================

Run route-5 is the release build. ``make THREADS=8 build/flow/final.gds
build/flow/views/ramie_chip.lef`` ran on a clean clone of commit ac94175 in an empty build
folder, from 05:11 to 08:04 (2 h 53 min). The RTL is c5f6981, as in route-4. The release
run on it is :doc:`signoff_route5`.

Changes since route-4
---------------------

Only the eco stage (``flow/eco.tcl``) changed.

* ``repair_design`` in both eco rounds keeps a slew margin of 10%. Each round routes every
  signal net again after its repair, so a net repaired just under the 2.5 ns limit can come
  back over it. In route-4, eco_2 mended lane 1's ``delayed_sample[15]`` at 2.51 ns, and
  after its routing the flow's extraction read 2.59 ns on ``delayed_sample[11]``, which
  signoff-4 read at 2.614 ns.
* The incremental global route starts before the first clock-pin buffer is inserted, so
  every net made by the round gets a guide. In route-4 one such net was left without a wire
  and needed the ``open_nets`` stage.

Stage times on 8 threads (s)::

  synth 61  floorplan 7  scan 2  global_place 244  stitch 22  place 419  cts 685  grt 344
  route 2903  dac_port 1304  eco_1 2168  eco_2 1877  open_nets 5  final 4  stream 14
  sealring 9  fill 133  views 177

Slack by stage
--------------

Worst core_clk setup slack at the slow corner, func mode, from each stage's own report.
Up to global routing the stages repeat route-4 exactly, since their inputs did not change
and the thread count is the same.

.. list-table::
   :header-rows: 1

   * - stage
     - route-4 (ns)
     - route-5 (ns)
   * - place
     - -0.012
     - -0.012
   * - cts
     - +0.156
     - +0.156
   * - grt, before its repair
     - -0.880
     - -0.880
   * - grt
     - -0.751
     - -0.751
   * - dac_port, extracted (eco_1's first report)
     - +0.076
     - +0.066
   * - eco_1, extracted (eco_2's first report)
     - +0.016
     - +0.014
   * - sign-off on the final database
     - +0.070 (signoff-4)
     - see :doc:`signoff_route5`

The eco rounds
--------------

.. list-table::
   :header-rows: 1

   * - round
     - what it did
   * - eco_1
     - 4 register clock pins buffered (lane 1, 0.223 to 0.238 ns at slow), 6 slew and 2
       capacitance violations found against the margins, 35 buffers and 6 resized cells,
       63 hold buffers, every signal net routed again, 36 minutes
   * - eco_2
     - no slew violation against the 10% margin, 2 capacitance violations, 2 buffers,
       3 hold buffers, every signal net routed again, 31 minutes
   * - open_nets
     - ``0 signal nets without a wire``, 5 s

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
     - route-4 final
   * - logic
     - 665,268
     - 694,759
     - 695,345
     - 695,376
     - 695,367
   * - clock tree
     - 0
     - 69,078
     - 69,078
     - 68,815
     - 68,815
   * - hold
     - 0
     - 6,728
     - 7,495
     - 8,573
     - 8,540
   * - setup buffers
     - 38
     - 1,660
     - 1,711
     - 1,711
     - 1,709
   * - electrical
     - 47,871
     - 49,050
     - 49,421
     - 49,691
     - 49,705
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
     - 1,622
     - 1,742
     - 1,829
   * - tie cells
     - 7,425
     - 7,425
     - 7,425
     - 7,425
     - 7,425
   * - total
     - 720,819
     - 828,918
     - 832,314
     - 834,767
     - 834,825

The logic grows by 29,491 um2 at the tree stage, whose repair keeps 0.5 ns of setup margin.
The margin is still needed: global routing starts at -0.880 ns with it, so it was not
reduced.

Electrical result
-----------------

``signoff run --only slack,electrical --out build/signoff/pre5`` on the final database
found no pin over the 2.5 ns slew limit, and one new capacitance item::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/place11485/X 301.2 fF
  (at most 300)

``place11485`` is an ``sg13g2_buf_1`` made by the placement repair. It drives
``sine_write_data[26]`` to both lanes, from (1384, 1147) to registers at (1537, 1166) and
(1654, 531), about 750 um of wire. The flow's extraction of the final database reads
0.30 pF on it as well. Both eco rounds repair capacitance with a 10% margin (270 fF), and
the round then routes every signal net again, so this net grew past the limit after the
last repair. The same mechanism was behind the slew pins of route-4.

What was not run
----------------

The shift mode is not repaired by any stage. The flow's own timing report of the final
database (``make build/flow/reports/final_timing.rpt``) was not run, since sign-off times
the same database.
