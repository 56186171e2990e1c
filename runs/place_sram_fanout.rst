SRAM input drivers and reset and test trees, place-sram-fanout
================================================================

Run place-sram-fanout took RTL 970897e from an empty build folder to global routing on 4
threads (``make THREADS=4 BUILD=build/flow grt``, build folder
``/var/cache/ramie/trials/place/flow``), with the placement changes described here. It is
compared with the global-route database of route-3, whose RTL (2842cc1) is older but
synthesizes to nearly the same netlist (35,109 against 35,130 cells, 5,717 against 5,779
registers).

SRAM inputs
-----------

signoff-3 found nine lane 0 SRAM inputs over their slew limit at the slow corner, the worst
``u_core/lane_slot[0].u_lane/u_dl/u_ram/A_DIN[14]`` at 1.083 ns against 0.595 ns. Their
drivers stood up to 690 um away, and the wire had to run around the SRAM, which blocks
Metal1 to Metal4. Global placement now treats every SRAM input as it treats the read
registers. A register that feeds one SRAM alone is held at its pins, and any other driver
gets one ``sg13g2_buf_2`` per SRAM, inserted in front of that SRAM's pins and held there
while the rest is placed. Tie cells, clock pins and nets of more than 16 pins are left
out. In this netlist every register that drives an SRAM input also has another load, so
the step held no register and inserted 282 buffers::

  176 sram read registers held, 8 channels closed
  0 sram input registers held, 282 sram input buffers held

The long wire is now the buffer's input net, which has the standard cells' limit. The
placement step also repairs with a capacitance margin of 10% (``repair_design -cap_margin
10``).

Reset and test trees
--------------------

Under the fanout limit of 8, repair strung the reset and test nets as chains of small
buffers, 11 deep on the datapath reset and 58 on ``scan_en`` at global routing in route-3.
Timing-driven global placement builds these chains in its trial repairs and keeps them
(3,000 buffers in 675 nets in this run, against 5,106 with the chains). Global placement
now marks the output of every reset synchronizer and the nets of ``scan_en`` and
``test_mode`` as untouchable, and the placement step builds each one as a tree. Its sinks
are split by position into groups of at most 8 with a buffer at the centre of each, and
the buffers are grouped again until the driver has 8 loads or fewer (``sg13g2_buf_2`` at
the leaves, ``sg13g2_buf_4`` above, ``sg13g2_buf_8`` higher up). The trees are built
before parasitics are estimated, since each insertion would otherwise estimate the whole
net again. A trial in the other order had built four of the eleven trees after 7 minutes
and was stopped, and in this order all of them took about 6 minutes::

  tree scan_en_core level 1: 734 sg13g2_buf_2
  tree scan_en_core level 4: 2 sg13g2_buf_8
  tree u_core/datapath_rst_n level 3: 7 sg13g2_buf_8

``scripts/fanout_trees.tcl`` reports each net's sinks through its buffers, the deepest
buffer level and the insertion delay at the slow corner, and fails when the datapath
reset's insertion exceeds one core_clk period (8.333 ns, or ``RESET_BUDGET``)::

  BUILD_DIR=build/flow STAGE=grt openroad -exit scripts/fanout_trees.tcl

With ``RESET_BUDGET=0.1`` on the same database it failed as intended (exit status 1)::

  u_core/datapath_rst_n                  3515      4      1.878  over the budget of 0.100 ns
  FAIL fanout_trees: datapath reset insertion over its budget at grt (slow)

Results
-------

SRAM slews were read at the slow corner in a session with ``grt.odb`` and global-route
parasitics, for all 302 SRAM inputs that are not tied, against each pin's limit from the
SRAM Liberty file. Setup is the stage's own ``reports/grt_slack.rpt``. Depth and insertion
come from ``scripts/fanout_trees.tcl``, and area from ``scripts/utilization.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - route-3
     - place-sram-fanout
   * - SRAM inputs over their limit at grt, slow
     - 0 of 302
     - 0 of 302
   * - worst SRAM input slew at grt, slow (ns)
     - 0.590 (limit 0.595)
     - 0.208 (limit 0.595)
   * - mean SRAM input slew at grt, slow (ns)
     - 0.263
     - 0.100
   * - lane 0 delay line A_DIN[14] slew at grt (ns)
     - 0.556
     - 0.078
   * - farthest driver from an SRAM input (um)
     - 690
     - 39
   * - core_clk setup at grt, slow, before / after repair (ns)
     - -0.790 / -1.849
     - -1.245 / -0.968
   * - recovery at grt, slow (ns)
     - 1.262
     - 3.254
   * - datapath reset depth / insertion at place (ns)
     - 11 / 5.087
     - 4 / 1.847
   * - datapath reset depth / insertion at grt (ns)
     - 11 / 5.057
     - 4 / 1.878
   * - scan_en depth / insertion at place (ns)
     - 57 / 23.637
     - 4 / 2.504
   * - scan_en depth / insertion at grt (ns)
     - 58 / 26.937
     - 8 / 5.311
   * - core reset depth / insertion at grt (ns)
     - 6 / 2.380
     - 4 / 1.797
   * - cell area at place / grt (um2)
     - 710,996 / 817,414
     - 724,833 / 844,171
   * - utilization at place / grt
     - 51.8% / 55.9%
     - 52.3% / 56.8%

The worst SRAM inputs of this run are address pins whose last cell is a hold delay gate
placed by the later repairs, 25 to 35 um from the pin.

Open items
----------

The run stopped at global routing, so no detailed route, extraction or sign-off run has
judged these SRAM slews, and the sign-off figures above are those of signoff-3. Global
routing still leaves one repair buffer over its capacitance limit (``fanout15952/X``,
0.31 against 0.30 pF), because the repair in ``flow/global_route.tcl`` had no margin (it has one of 10% from
commit 91c365e on, and route-4 ended with every capacitance within its limit).
``scan_en`` grew from 4 to 8 levels between placement and global routing, and where the
later repairs added those levels was not traced. The core_clk figures differ in RTL as
well as in flow, and no build of RTL 970897e with the previous placement was made, so the
change in setup is not attributed to either. The worst core_clk path is in the update
engine (``u_core/u_upd/writeback_phase[31]`` at placement). Hold and the shift mode were
not checked.
