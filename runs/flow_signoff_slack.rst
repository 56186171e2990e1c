Flow extraction against sign-off, clip-14
=========================================

The eco rounds repair timing on the flow's own extraction of the routed database
(``flow/lib/extract.tcl``, and ``flow/report_timing.tcl`` for the stage reports). Both
extract with the platform's ``rcx_patterns.rules`` and then scale resistance and
capacitance together by 1.11 at the slow corner and 0.89 at the fast one. Sign-off extracts
the same layout with the kit's ``IHP_rcx_patterns.rules``, which is the same file, and
writes one SPEF per corner (``build/signoff/NAME/parasitics/CORNER.spef``) in which only
capacitance is scaled, by 1.12 at slow and 0.88 at fast (``*C_UNIT 1.12 PF`` and
``*R_UNIT 1 OHM``). Its slack of every endpoint is in
``build/signoff/NAME/timing/MODE/CORNER/sta.tsv``.

Method
------

``scripts/flow_signoff_slack.tcl`` compares the two readings on one final database. It
runs four openroad sessions, one corner each, with the flow's libraries, functional
constraints and 5% derate. At each corner one session extracts as
``flow/report_timing.tcl`` does and the other reads sign-off's SPEF of that corner. In the
second session the tree builder's escaped slashes are first made plain, as in sign-off's
copy of the layout, so that every SPEF name is found. Each session writes the core_clk
slack of every endpoint (setup at slow, hold at fast). The script then takes the worst 50
endpoints of each reading and prints the flow's slack, the slack on sign-off's SPEF,
sign-off's own figure from ``sta.tsv`` (matched by endpoint and startpoint) and how much
better the flow reads. It fails when a file is missing, the sign-off folder was exported
from another database or is older than it, a session fails, or an endpoint is missing from
the other reading or from ``sta.tsv``.

The database is clip-14, the ECO of release 1.3's release run (``make -j2 THREADS=7
signoff SIGNOFF_ARGS=--record`` on a clean clone of cdc6d83), with its sign-off folder
``build/signoff/ramie-clip`` of that run. The script ran from the work tree at f45a2cd,
whose constraints and ``flow/lib`` are those of cdc6d83, with the clone's paths::

  DB=build/clip/final.odb SIGNOFF=build/signoff/ramie-clip OUT=build/flow_signoff_slack \
    openroad -no_init -no_splash -threads 4 -exit scripts/flow_signoff_slack.tcl

It took 72 s and ended with ``PASS flow_signoff_slack``. The same command ran on route-14
(``build/flow/final.odb`` with ``build/signoff/ramie``) and on the trial route-13.

Results
-------

The slack on sign-off's SPEF equals sign-off's own figure at every compared endpoint
(largest difference below 0.0001 ns), so the two sessions differ in parasitics alone.

.. list-table:: core_clk setup at slow, clip-14, worst 10 endpoints by sign-off slack (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - flow minus sign-off
   * - ``u_regs/table_request[1]/D``
     - 0.0965
     - 0.0625
     - +0.0340
   * - ``u_regs/reflector[2].u_range/u_gate/u_cell/GATE``
     - 0.1979
     - 0.1643
     - +0.0336
   * - ``u_regs/reflector[2].u_el/u_gate/u_cell/GATE``
     - 0.2530
     - 0.2225
     - +0.0305
   * - ``u_regs/table_request[0]/D``
     - 0.2753
     - 0.2426
     - +0.0327
   * - ``u_regs/reflector[1].u_el/u_gate/u_cell/GATE``
     - 0.2857
     - 0.2543
     - +0.0314
   * - ``u_regs/u_answer/data_out[2]/D``
     - 0.3095
     - 0.2828
     - +0.0267
   * - ``u_regs/u_answer/data_out[10]/D``
     - 0.3299
     - 0.3037
     - +0.0262
   * - ``u_regs/reflector[4].u_phase/u_gate/u_cell/GATE``
     - 0.3375
     - 0.3069
     - +0.0306
   * - ``u_regs/reflector[1].u_az_step/u_gate/u_cell/GATE``
     - 0.3395
     - 0.3086
     - +0.0309
   * - ``u_regs/u_answer/data_out[12]/D``
     - 0.3379
     - 0.3136
     - +0.0243

.. list-table:: core_clk hold at fast, clip-14, worst 10 endpoints by sign-off slack (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - flow minus sign-off
   * - ``u_upd/u_rcs_2/u_ram/A_ADDR[8]``
     - 0.0306
     - 0.0327
     - -0.0021
   * - ``u_upd/u_rcs_0/u_ram/A_ADDR[8]``
     - 0.0317
     - 0.0338
     - -0.0021
   * - ``lane_slot[0].u_lane/u_coef_re/high_product[4]/SCD``
     - 0.0503
     - 0.0445
     - +0.0058
   * - ``lane_slot[0].u_lane/phase_ring[30]/SCD``
     - 0.0543
     - 0.0480
     - +0.0063
   * - ``u_regs/u_request/data_out[24]/SCD``
     - 0.0550
     - 0.0482
     - +0.0068
   * - ``lane_slot[0].u_lane/u_coef_re/low_product[12]/SCD``
     - 0.0559
     - 0.0500
     - +0.0059
   * - ``lane_slot[1].u_lane/u_sin/u_ram/A_DIN[29]``
     - 0.0562
     - 0.0554
     - +0.0008
   * - ``u_upd/held_start[30]/SCD``
     - 0.0591
     - 0.0561
     - +0.0030
   * - ``lane_slot[0].u_lane/shadow_bank[0].entry[93]/SCD``
     - 0.0594
     - 0.0568
     - +0.0026
   * - ``lane_slot[0].u_lane/sample_q[10]/SCD``
     - 0.0631
     - 0.0577
     - +0.0054

Endpoint names are given without ``u_core/`` and without the register cell suffix
(``$_DFF_PN0_``, ``$_DFFE_PN0P_``).

.. list-table:: Largest amount by which the flow reads better than sign-off (ns)
   :header-rows: 1

   * - figure
     - clip-14
     - route-14
     - route-13
   * - setup at slow, worst 50 of each reading
     - +0.034
     - +0.034
     - +0.038
   * - hold at fast, worst 50 of each reading
     - +0.007
     - +0.007
     - +0.007
   * - setup at slow, every core_clk endpoint
     - +0.034
     - +0.034
     - +0.038
   * - hold at fast, every core_clk endpoint
     - +0.017
     - +0.017
     - +0.017

clip-14 has 11,056 core_clk endpoints, route-14 and route-13 have 11,052. Every setup
endpoint that the flow reads more than 0.02 ns better is in the register file: the table
request, the enables of the reflector registers' clock gates and the SPI answer word.
Their paths are long chains of single-drive gates (``sg13g2_*_1``) with slews of up to
1 ns, and the two worst start at ``u_regs/u_request/data_out[33]``, whose
``sg13g2_sdfrbpq_1`` output drives 0.17 pF at 1.05 ns of slew. The worst of them,
``table_request[1]``, was also read better by the flow in the first build of 9f2ce76
(+0.021 ns on the flow's extraction, -0.018 ns in sign-off). The largest hold
difference, +0.017 ns, is at ``lane_slot[1].u_lane/u_coef_im/low_product[20]/SCD``, at
+0.21 ns. Among the 231 hold endpoints under +0.1 ns in sign-off the flow reads at most
0.0085 ns better.

Cause
-----

The difference is the corner scaling. A copy of the script's flow session was run on
clip-14 with the resistance left at nominal and the capacitance scaled by 1.12 at slow and
0.88 at fast, as in sign-off's SPEF. It then read every one of the 11,056 core_clk
endpoints within 0.0001 ns of sign-off at both corners. Setting the cut resistances to the
LEF's values first (20 ohm on Via1 to Via4, where the platform's ``setRC.tcl`` leaves
2 ohm in the database), as sign-off's extraction does, changed no slack.

Margins of the eco rounds
-------------------------

The eco rounds repair setup to ``eco_setup_margin`` (0.1 ns, set in ``flow/eco.tcl``) and
hold to ``hold_margin`` (0.05 ns, ``flow/setup.tcl``, through ``repair_hold_both_modes``).
The ``setup_margin`` of 0.15 ns in ``flow/setup.tcl`` is used by the repairs of
``flow/place.tcl`` only. Sign-off passes at a slack of zero, since the constraints already
hold the specification's uncertainties (0.25 ns setup and 0.05 ns hold on core_clk).

A margin must cover the flow's optimism against sign-off and every change that comes after
the repair that used it. Each round routes every signal net again after its repair, and
the ECOs change the final database once more. The terms below were measured on release
1.3's release run, with the flow's extraction of ``eco_1.odb`` (the database that eco_2
repairs) and of ``final.odb`` per endpoint, one corner a session, and with sign-off's
figures of route-14 and clip-14.

.. list-table:: What the setup margin must cover (core_clk, slow, ns)
   :header-rows: 1

   * - term
     - measured
     - where
   * - flow's optimism against sign-off
     - 0.034
     - ``table_request[1]``, clip-14 (0.038 on route-13)
   * - fall in the round's routing
     - 0.188
     - ``table_request[1]``, +0.295 on ``eco_1.odb`` to +0.107 on the final database,
       cells unchanged
   * - ECO 1 on the final database
     - 0.011
     - worst core_clk setup +0.073 on route-14, +0.062 on clip-14 (sign-off)
   * - sum
     - 0.233
     -

The routing term is not rare. Of the 25 endpoints under +0.5 ns on ``eco_1.odb``, seven
fell by 0.12 to 0.19 ns in eco_2, all of them in the register file, and three rose by 0.08
to 0.15 ns. The present 0.1 ns covers the flow's optimism and ECO 1 (0.045 ns) with 0.055 ns
left for routing. Release 1.3 met setup (+0.062 ns) because ``table_request[1]`` went into
eco_2 at +0.295 ns, well above the margin, so no repair and no margin took part. A path
repaired to exactly 0.1 ns that then falls as ``table_request[1]`` did would end near
-0.12 ns in sign-off before the ECO. ECO 2 will add a term like ECO 1's. A larger margin
costs little here. On route-14's ``dac_port.odb``, which eco_1 repairs, 16 core_clk
endpoints read under +0.25 ns against 6 under +0.1 ns, and on ``eco_1.odb`` none read
under +0.25 ns.

.. list-table:: What the hold margin must cover (core_clk, fast, ns)
   :header-rows: 1

   * - term
     - measured
     - where
   * - flow's optimism against sign-off
     - 0.017
     - largest over all endpoints (0.007 over the worst 50, 0.0085 under +0.1 ns)
   * - fall in the round's routing
     - 0.022
     - largest among the 230 endpoints under +0.1 ns on ``eco_1.odb``
   * - ECO 1 on the final database
     - 0.000
     - worst core_clk hold +0.033 on both route-14 and clip-14 (sign-off)
   * - sum
     - 0.039
     -

The 0.05 ns hold margin covers these terms with 0.011 ns to spare. It does not cover a
change that the repair itself makes beside an endpoint. In eco_2 the hold repair put a
delay cell (``hold15496``, ``sg13g2_dlygate4sd3_1``) in front of the ``u_rcs_1`` and
``u_rcs_3`` branches of ``bank_address[8]``, which took two loads off the register's
output (0.129 to 0.096 pF at fast). The two other branches, ``u_rcs_0`` and ``u_rcs_2``
``A_ADDR[8]``, then arrived 0.077 ns earlier and ended at +0.034 and +0.033 ns in sign-off,
under the margin but met, because they had started at +0.109 and +0.107 ns.

Changes for release 1.4
-----------------------

The flow now scales its extraction as sign-off does, capacitance alone by 1.12 and 0.88,
in ``flow/lib/extract.tcl`` (``scale_extraction``), which the eco rounds, the stage
reports, the views, the project's timing checks and this script share. The flow's
optimism term then falls to the 0.0001 ns of the trial above. The setup margin of the eco
rounds is 0.25 ns, the sum of 0.233 ns above rounded up, since the routing term does not
depend on the extraction. The hold margin stays at 0.05 ns.

On release 1.4's database
-------------------------

The same script ran on clip-16, ECO 1's final database in release 1.4's release run, with
its sign-off folder (signoff-clip-16), after the flow took up sign-off's scaling::

  DB=build/clip/final.odb SIGNOFF=build/signoff/ramie-clip \
    openroad -no_init -no_splash -threads 4 -exit scripts/flow_signoff_slack.tcl

It ended with ``PASS flow_signoff_slack``. Over the worst 50 core_clk endpoints of each
reading the flow reads at most 0.0001 ns better than sign-off in setup at slow
(``lane_slot[0].u_lane/u_mac/low_im[18]``) and 0.0000 ns in hold at fast, so the flow's
optimism term of the eco rounds' margins is gone, and the 0.25 ns setup margin is left to
the routing and ECO terms. The eco rounds met core_clk setup at +0.232 ns on route-16 and
clip-16 in sign-off.

The same command ran on clip-18, ECO 1's final database in the release run of c52f74a,
with its sign-off folder (signoff-clip-18), and ended with ``PASS flow_signoff_slack``. The
flow reads at most 0.0001 ns better in setup at slow
(``u_regs/reflector[2].u_el/u_gate/u_cell/GATE``) and 0.0000 ns in hold at fast over the
worst 50 endpoints of each reading. Sign-off read core_clk setup +0.261 ns and hold
+0.052 ns on route-18 and clip-18.

Not run
-------

The comparison covers core_clk in the functional mode only, at slow for setup and fast for
hold. The typical corner, the shift mode and the other clocks were not compared. The
figures above are those of release 1.3's build, but for the section on release 1.4's
databases.
