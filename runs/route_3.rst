Third full pass, route-3
========================

Run route-3 took the unchanged RTL (2842cc1) from an empty build folder to the GDS on 8
threads, with the flow of commits 13db181 to 426ae9c. Up to global routing it repeated
route-2 exactly (the same slack at every stage, -0.100 ns after the tree and the same
global-route report), since only the routing stages changed. The whole sign-off run on
it is :doc:`signoff_route3`.

Antenna repair
--------------

In route-2 one round of diodes and jumpers after the detailed route left one net at a
ratio of 276 against 200, because the router moved that net again when it routed the
repairs. ``flow/lib/routing.tcl`` now repeats the round until the flow's own antenna check
is clean, at most four times. Route-3 needed two rounds::

  antenna repair: round 1 on 14 nets
  antenna repair: round 2 on 2 nets
  antenna repair: clean after 2 rounds

The eco stage
-------------

Repair at global routing strings chains of up to 30 rebuffer cells along update-engine
paths, and the extracted route database read -1.570 ns. The eco stage on route-2 removed
the chains and repaired on the extracted parasitics, but its incremental detailed route
stopped at once::

  [ERROR DRT-1010] Unsupported non-orthogonal wire

The router reads back the wires of the routed database and rejects those that reach the
SRAM and pad pins off the track grid. The eco stage now destroys every signal wire after
the repair and routes all 44,850 signal nets again from the updated guides (about 9,900
router violations in the first pass, none after the fifth). A round takes 33 to 35
minutes on 8 threads, close to the route stage.

The stage also gives each register whose clock pin is above 0.185 ns slew at the slow
corner a buffer of its own (``sg13g2_buf_4``) beside the pin. One register qualified, lane
1's ``line_read`` at 0.210 ns, which the tree builder had hung on an upper tree net 380 um
from its ``sg13g2_buf_16``. Its 163 ps at the typical corner had failed the clock slew
limit of 150 ps in signoff-2.

The first round's repair sees the nets changed by the chain removal without parasitics,
so it read -0.133 ns where the routed result was -0.350 ns. The worst path then ran from
``u_upd/early_read`` through an ``sg13g2_nand4_1`` that had driven the first cell of a
chain and now drove 80 fF alone (1.29 ns at the slow corner). A second round, from the
full extraction of the first, read -0.142 ns in its repair and -0.141 ns once routed.
Extracted slack at the slow corner, func mode (``make build/flow/reports/STAGE_timing.rpt``
for eco_2, the eco log's own extraction for route and eco_1):

.. list-table::
   :header-rows: 1

   * - database
     - core_clk setup (ns)
     - core_clk hold, fast (ns)
     - what the round did
   * - route
     - -1.570
     - -0.034 in the first round's hold repair (RCS data inputs)
     -
   * - eco_1
     - -0.350
     - not read
     - 156 chained rebuffers removed, 25 buffers for slew, fanout and capacitance, 5
       cells resized, 62 hold buffers, one clock-pin buffer
   * - eco_2
     - -0.141
     - +0.043
     - 4 buffers for slew and fanout, 11 cells resized, 3 hold buffers

The remaining worst path is the update engine's first multiply (``u_upd/m1_b`` to
``m1_low``), 47 cells of logic with the capture clock 0.33 ns earlier than the launch
clock. It is no longer a wiring problem.

What was not run
----------------

Shift mode was not repaired by the eco stage (its worst setup is +1.070 ns at slow). A
third round was not tried. The DAC port is held as built in every round, so its window is
as in route-2.
