Project checks
==============

``signoff`` does not measure the clock-tree targets, the converter lane skew, the
utilization at RTL freeze, the scan chains or the state of the outputs after reset. The
scripts below measure them. Each prints a table and ends with one line that starts with
``PASS`` or ``FAIL`` and gives the figure, and each exits non-zero on a failure. A missing
database, netlist, Liberty file or model, an empty selection of registers, a report line
that cannot be parsed and a simulation without a verdict all give ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - script
     - target
     - limit
     - input
   * - ``clock_insertion.tcl``
     - core_clk insertion from the pad's ``p2c`` pin to every register and SRAM clock pin
     - 3.5 ns
     - database
   * -
     - core_clk skew over the registers
     - 0.6 ns
     -
   * -
     - adc_clk skew over the 24 capture registers and over the 30 DAC launch registers
     - 0.5 ns each
     -
   * -
     - adc_clk mean arrival, west group against east group
     - 0.3 ns
     -
   * - ``skew_table.tcl``
     - ADC data delay minus clock delay, lane against lane on one edge, each corner
     - 0.4 ns
     - database
   * - ``utilization.tcl``
     - standard cells and macros over the core
     - given (52%)
     - database
   * - ``four_state.sh``
     - no X or Z on dac_d, dac_clk, spi_miso or scan_out once reset has acted
     - none
     - netlist
   * - ``scan_shift.sh``
     - each of the five chains repeats scan_in at scan_out after exactly its length
     - exact
     - stitched database
   * - ``fanout_trees.tcl``
     - insertion of the datapath reset tree from its synchronizer to every sink, slow corner
       (the other reset and test nets are reported)
     - 8.333 ns
     - database

``scripts/run_checks.sh DATABASE.odb`` runs all of them. It takes the utilization from
``scan.odb`` beside the database (``FREEZE_DB``), since the target binds at RTL freeze, and
the four-state run from ``synth.v`` beside it (``NETLIST``). Logs and the skew table go to
``build/checks/``.

Method
------

The two timing scripts open one OpenROAD session per corner, slow and fast, with only that
corner's standard-cell, pad and SRAM Liberty loaded, because a generated clock's latency
mixes corners when both are loaded. Each session reads ``constraints/ramie_func.sdc`` with
the tree marked as built, propagates every clock and annotates parasitics: a SPEF when
``SPEF`` names one, extraction with the platform's RC rules when the database is routed,
else the placement estimate. All figures are late arrivals with the SDC's 5% derate. The
early arrival of a falling clock edge at a clock port reads 0 in this OpenSTA, so early
arrivals are not used.

Each delay is the arrival at the sink on its active edge minus the arrival at the source
on the clock edge that reaches it. For the falling-edge registers (behind an inverter) the
source is the falling edge at the pad. The capture registers are found as the fanout of
the ``adc_d`` pads and the launch registers as the fanin of the ``dac_d`` and ``dac_clk``
pads. The west group is every adc_clk register in ``u_adc_if``, ``u_in_fifo`` and the ADC
reset synchronizers, and the east group every one in ``u_out_fifo``, ``u_dac_if`` and the
DAC reset synchronizers. An adc_clk register in neither group fails the check.

In the skew table, an ADC lane is an ``adc_d`` pad and its two capture registers. The data
delay runs from the pad to the register's D pin (the slower transition) and the clock delay
from the adc_clk pad to its clock pin. Rising-edge and falling-edge lanes are compared
separately, since each edge has its own data window. A DAC lane is a ``dac_d`` pad and its
two launch registers: the table gives the clock-to-pin delay from each launch register,
the delay from the adc_clk pad to the dac_d pad for both transitions, the delay from the
adc_clk pad to the dac_clk pad on the dac_clk edge that the same adc_clk edge makes, and
their difference. The DAC window itself is a port budget that ``signoff`` times, so the
table reports the spread of those offsets without a verdict.

The four-state run simulates the netlist in Icarus Verilog with the kit's cell, pad and SRAM
models (``FUNCTIONAL``). adc_clk runs at three core_clk periods with an offset phase and
spi_sck runs while spi_cs_n is high. rst_n is held low for 500 ns (20 adc_clk periods). The
outputs are sampled every 0.5 ns from the last 100 ns of reset to the end, across an ID register
read as the first SPI frame and 400 further core cycles.

The scan shift writes the netlist from the database (``write_verilog``, physical-only cells
removed), traces each chain from its scan_in pad through the SCD pins, including buffers and
delay cells on the links, to the scan_en gate in front of its scan_out pad, and requires the
five chains to hold every scan register. In Icarus, with test_mode and scan_en at 1 and every
clock pad at 25 MHz in phase, a random pattern is shifted for the longest chain plus 128
cycles. The check passes when, for each chain, the only delay at which scan_out repeats
scan_in is the traced length. A run-time copy of the kit's cell models gives each register
output 0.1 ns, to avoid the lost bits that Icarus shows behind a zero-delay clock tree.

Results
-------

The inputs were copied from ``build/flow`` before each run, so that the flow could go on.
The first run read the first clock tree of run cts-booth (no scan chains). The second read
the next clock tree, built by the flow's own trunk on a placement with stitched chains and
a core sized for 52% at freeze (``cts.odb``, md5 cc28da13). ``scan.odb`` and
``synth.v`` of that flow version gave the utilization and four-state figures of both
runs. Commands::

  FREEZE_DB=build/checks/snapshot/scan.odb NETLIST=build/checks/snapshot/synth.v \
    scripts/run_checks.sh build/checks/snapshot/cts_stitched.odb
  DB=build/checks/snapshot/place.odb scripts/scan_shift.sh

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - figure (ns unless stated)
     - first tree, slow / fast
     - stitched tree, slow / fast
     - limit
     - verdict
   * - core_clk insertion, pad p2c to any sink
     - **3.555** / 1.935
     - **3.806** / 1.889
     - 3.5
     - FAIL
   * - core_clk registers, earliest to latest (slow)
     - 1.887 to 3.555
     - 2.443 to 3.806
     -
     -
   * - core_clk skew over the registers
     - **1.667** / **0.939**
     - **1.363** / **0.723**
     - 0.6
     - FAIL
   * - SRAM clock pins, earliest to latest (slow)
     - 1.537 to 2.608
     - 2.815 to 3.726
     -
     -
   * - adc_clk skew, capture registers
     - **1.057** / 0.461
     - 0.213 / 0.139
     - 0.5
     - PASS
   * - adc_clk skew, DAC launch registers
     - **0.957** / 0.412
     - 0.363 / 0.203
     - 0.5
     - PASS
   * - adc_clk mean, west (240) against east (82)
     - 0.120 / 0.054
     - 0.091 / 0.069
     - 0.3
     - PASS
   * - ADC lanes, spread on the rising edge
     - 0.106 / 0.042
     - 0.090 / 0.092
     - 0.4
     - PASS
   * - ADC lanes, spread on the falling edge
     - 0.021 / 0.013
     - 0.088 / 0.092
     - 0.4
     - PASS
   * - dac_d against dac_clk, offsets
     - -0.774 to +0.155 / -0.612 to +0.322
     - -1.706 to -0.537 / -0.691 to -0.063
     - sign-off
     -
   * - utilization, ``scan.odb``
     - 50.0%
     - 50.0%
     - 52%
     - PASS
   * - four-state samples with X or Z, ``synth.v``
     - 0 of 13,610
     - 0 of 13,610
     - 0
     - PASS
   * - scan chains 0 to 4, delay against length
     - no chains
     - not simulated (below)
     - exact
     - FAIL

On the first tree every falling-edge adc_clk register was clocked about 1.0 ns after the
rising-edge registers, while within each edge the capture registers lay within 0.106 ns
(rising) and 0.014 ns (falling) of each other at the slow corner. The falling-edge
registers of ``adc_if`` and ``dac_if`` hang on an inverter that drives a tree of its own,
and the stock tree builder did not balance it against the rising-edge leaves. The second
tree closes every adc_clk target, and core_clk still misses its insertion and skew
limits. Its latest register is ``delayed_sample[20]`` of lane 1. On the second tree the
DAC offsets lie wholly before dac_clk at the slow corner, against a window of -0.95 to
+0.25 ns after uncertainty. The placed and repaired second database measures 56.7%, which
is not the freeze figure.

The skew table of the second run is ``build/checks/skew_table.txt``. Its rows for one lane
each way on the first tree read as follows (slow corner first, the DAC row cut after it)::

  adc_d[0]   rise  |          1.040   2.008  -0.968 |          0.430   0.994  -0.564
  dac_d[0]   rise  |          2.025   4.892   6.916   6.707   7.006   -0.090   -0.299 | ...

Scan shift
~~~~~~~~~~

On the stitched placement (``place.odb``, md5 5dda3bb2, no clock tree) all five chains repeat
scan_in after exactly their length, 1750, 1750, 1750, 322 and 145 registers, which are
all 5,717 scan registers. The run took 70 s.

On the stitched tree the script fails, because the netlist that ``write_verilog`` writes
from that database does not compile. Nineteen clock buffers (the trunk buffers
``core_clk_trunk_*`` and the SRAM clock buffers ``*/u_ram_A_CLK`` and ``*_B_CLK``) carry the
name of the net they drive, which Verilog does not allow in one module::

  netlist.v:114845: error: 'u_core/lane_slot[1].u_lane/u_dl/u_ram_A_CLK' has already
  been declared in this scope.

With those instances renamed in a scratch copy of the netlist, the chains shifted exactly
(1750, 1750, 1750, 322 and 145). With the kit's unmodified cell models on the same copy,
chain 0 repeated scan_in after 1711 cycles and chain 1 after 1730, because registers lost
bits behind the zero-delay clock tree. The 0.1 ns register output in the script's copy of
the models is therefore needed once the database has a tree.

Planted faults
--------------

Each script was run once on a bad input kept in ``tests/checks/``, and each failed. The
database faults are Tcl scripts that read a good database (``GOOD_DB``) and write a copy
to ``build/checks/faults/``::

  GOOD_DB=build/flow/cts.odb openroad -exit tests/checks/adc_lane_root_clock.tcl
  DB=build/checks/faults/adc_lane_root_clock.odb openroad -exit scripts/skew_table.tcl

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - fault
     - script
     - what it printed
   * - ``adc_clk_east_late.tcl``: the 14 leaf buffers of the DAC launch registers made
       ``sg13g2_buf_1`` and moved 400 um west, on the first tree
     - ``clock_insertion``
     - west against east 0.861 ns (slow) and 0.372 ns (fast), where the good tree gives
       0.120 and 0.054: ``FAIL clock_insertion: ... slow adc_clk group offset 0.861 ns >
       0.3 ... fast adc_clk group offset 0.372 ns > 0.3``
   * - ``adc_lane_root_clock.tcl``: the rising-edge capture register of adc_d[5] moved from
       its leaf buffer to the adc_clk pad's own net, on the first tree
     - ``skew_table``
     - lane 5 offset +0.452 ns against -0.968 for lane 0: ``FAIL skew_table: slow
       rise-edge lanes spread 1.535 ns > 0.4; fast rise-edge lanes spread 0.796 ns > 0.4``
   * - ``utilization_extra_cells.tcl``: 2,205 unconnected ``sg13g2_buf_16`` (100,000 um2)
       added to ``scan.odb``
     - ``utilization``
     - ``FAIL utilization: 53.8% (cells 759929 um2, macros 641977 um2, core 2605480 um2),
       limit 52%``
   * - ``four_state_open_miso.sed``: the spi_miso pad's core pin left unconnected in
       ``synth.v``
     - ``four_state``
     - ``first unknown at 400.0 ns: ... spi_miso z`` and ``FAIL four_state: samples 13610,
       unknown: dac_d 0, dac_clk 0, spi_miso 13610, scan_out 0``
   * - ``scan_enable_lost.tcl``: SCE of ``u_dac_if/launch_rise[5]`` tied low, on
       ``place.odb``
     - ``scan_shift``
     - chain 3 traces whole but never repeats scan_in: ``FAIL scan_shift: chain 3 of 322
       registers repeats scan_in at delay none``
   * - the first tree, which has no chains
     - ``scan_shift``
     - ``FAIL scan_shift: chain 0 forks or ends after 0 registers``
   * - a database path that does not exist
     - ``clock_insertion``
     - ``FAIL clock_insertion: database build/nothing.odb not found``

The four-state fault was applied with
``sed -f tests/checks/four_state_open_miso.sed build/flow/synth.v`` into
``build/checks/faults/`` and the result given as ``NETLIST``. A first attempt that removed
the reset of the dac_clk register ``clock_rise`` still passed, because that register takes
a known value at its first edge while rst_n is low, so a floating pad was kept instead.

On the route-1614 tree
----------------------

``scripts/run_checks.sh`` ran on a copy of ``cts.odb`` of run route-1614 (RTL b70c1bb, core
1,614.72 x 1,617.84 um), with ``scan.odb`` and ``synth.v`` of the same run, placement
parasitics and the late arrivals with 5% derate. It took two minutes on four threads.

::

  slow   core_clk insertion, pad p2c to any sink            3.301     3.5  ok
  slow   core_clk skew over the registers                   0.824     0.6  FAIL
  slow   adc_clk west mean against east mean                0.100     0.3  ok
  fast   core_clk skew over the registers                   0.504     0.6  ok
  FAIL clock_insertion: slow core_clk skew 0.824 ns > 0.6; slow adc_clk capture skew 1.219 ns > 0.5; slow adc_clk launch skew 0.744 ns > 0.5; fast adc_clk capture skew 0.721 ns > 0.5
  FAIL skew_table: slow rise-edge lanes spread 0.456 ns > 0.4; slow fall-edge lanes spread 0.400 ns > 0.4
  PASS utilization: 49.9% (cells 660320 um2, macros 641977 um2, core 2612359 um2), limit 52%
  PASS four_state
  PASS scan_shift: chains of 1750, 1750, 1750, 322, 145 registers each shift through in exactly their length

The flow's own clock report on the same tree (``make clock``, nominal delays, rising edges
at the pad) reads 0.531 ns of capture skew and 0.152 ns of launch skew. This script counts
the falling-edge registers from the falling edge at the pad with the 5% late derate, which
is where the two part. The script's figures are the ones the targets are judged by. The
utilization here is that of ``scan.odb``, before placement repair and the tree add their
cells. The lane skew, the capture and launch skew and the core_clk skew at the slow corner
are open.

Route-4
-------

On the final database of route-4, after the whole sign-off run's databases were written
(``scripts/run_checks.sh build/flow/final.odb``, extraction for the timing scripts)::

  PASS clock_insertion: slow insertion 3.136 skew 0.531 capture 0.254 launch 0.150 groups 0.114; fast insertion 1.494 skew 0.309 capture 0.082 launch 0.092 groups 0.077
  PASS skew_table: ADC lane spread slow rise 0.254; fast rise 0.072; slow fall 0.055; fast fall 0.043; slow dac_d -0.518 to -0.193; fast dac_d -0.502 to 0.192
  PASS utilization: 50.0% (cells 665794 um2, macros 641977 um2, core 2617795 um2), limit 52%
  PASS four_state: samples 13610, unknown: dac_d 0, dac_clk 0, spi_miso 0, scan_out 0
  PASS scan_shift: chains of 1778, 1778, 1778, 322, 145 registers each shift through in exactly their length
  u_core/datapath_rst_n                  3541      5      2.462  within the budget of 8.333 ns
  PASS fanout_trees: final (slow)

``fanout_trees.tcl`` times the trees on the placement estimate, not on extraction. With a
budget of 0.1 ns passed as ``RESET_BUDGET`` it failed as it must (see
:doc:`place_sram_fanout`).

Hand-off views
--------------

``check_views.py`` holds the views that ``make views`` writes to each other. It fails
unless every view is present and not empty, the LEF outline equals the bounding box of the
GDS top cell, every rectangle of every LEF pin holds a label of that pin and a pin shape on
its layer in the GDS top cell, the GDS has its seal ring and fill, every signal pin of the
LEF is a port of the netlist with the same direction (and the netlist has no other), and
each corner's Liberty loads in OpenSTA with exactly the LEF's pins and directions. The
netlist has no supply ports, so VDD, VSS, IOVDD and IOVSS are compared with the GDS and the
Liberty only. ``run_checks.sh`` runs it on ``views/`` beside the database.

It ran on the views of route-4, copied to ``build/route4/views``, in 3 s, and on four
copies of them in ``build/checks/faults/`` with one view changed in each::

  $PYTHON_EXE scripts/check_views.py build/route4/views
  sed '/^  PIN adc_d\[5\]$/,/^  END adc_d\[5\]$/d' build/route4/views/ramie_chip.lef \
    > build/checks/faults/views_pin_removed/ramie_chip.lef
  $PYTHON_EXE scripts/check_views.py build/checks/faults/views_pin_removed

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - views
     - what it printed
   * - route-4
     - ``PASS check_views: outline 2298.000 x 2298.000 um in LEF and GDS, 51 LEF pins in the
       GDS, 47 in the netlist, Liberty slow, typ, fast loaded``
   * - LEF without the pin adc_d[5]
     - ``FAIL check_views: netlist ports not in the LEF: adc_d[5]; ramie_chip_slow pins not
       in the LEF: adc_d[5]; ...``
   * - GDS with a Metal1 box from x = 2,298 to 2,310 um added to the top cell
     - ``FAIL check_views: GDS outline (0,0;2310,2298) differs from the LEF's
       (0,0;2298,2298)``
   * - GDS without the label of dac_d[3]
     - ``FAIL check_views: LEF pins without GDS label or pin shape: dac_d[3] at
       (2158,770;2228,840) on Metal5``
   * - typical Liberty cut after 30,000 bytes
     - ``FAIL check_views: ramie_chip_typ.lib does not load in OpenSTA: ['Error: 164
       build/checks/faults/views_liberty_cut/ramie_chip_typ.lib line 1080, syntax error']``

The two GDS faults were written with KLayout's Python module from the route-4 GDS.
``scripts/run_checks.sh build/route4/final.odb`` on the same copy of route-4 then passed all
seven checks, with the figures of the Route-4 section above and the same ``PASS
check_views`` line.

Every Liberty file of route-4 loads with two warnings at the dac_clk pin::

  Warning 1212: build/route4/views/ramie_chip_slow.lib line 151, timing group from output port.

The pin's only arcs refer to dac_clk itself, so OpenSTA skips them and the model has no arc
from adc_clk to dac_clk. The arcs from adc_clk to every dac_d pin are there. The check reports
the warnings and does not fail on them. It does not judge the SPEF beyond its header, nor
the contents of the SDC copies.

Latency
-------

The latency figures (``bench_latency_samples``, ``bench_latency_spread_samples``) come from
the testbench's workload run, and ``signoff`` holds them to the locked goals. A project
script that reads or judges them again would repeat that check, so there is none.

Not checked
-----------

The clock scripts have run on two clock trees with placement parasitics only. The
extraction path for a routed database and the SPEF path have not been run, since no routed
database exists yet. The scan shift passes on a placed database and fails on the stitched
tree until its instance names are fixed, and it has not run on a routed database.
Verilator with cells from Liberty was not used. The first tree's utilization at freeze was
not measured, because its ``scan.odb`` had been replaced.
