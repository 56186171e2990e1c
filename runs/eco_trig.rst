ECO 2: CONTROL.TRIG_FALLING in metal alone
==========================================

ECO 2 adds CONTROL.TRIG_FALLING (*Ramie interface*, Trigger and swap) to ECO 1's final
database, whose base masks are taken as made: clip-18 in release 1.4's release run
(:doc:`release_14`). The patched copy of the sources (``make trig-source``) is synthesized
on its own, and ``flow/patch_cells.py`` compares that netlist with ECO 1's. It finds nine
target registers: the new ``u_regs/trig_falling``, seven registers of ``chirp_ctl`` whose
next state follows the trigger edge (``pending``, ``swap``, ``swap_wait[1:0]``,
``pass_start``, ``overrun``, ``measure_start``) and bit 4 of the read answer. Their cones,
cut at the first net that ECO 1's netlist already has, hold 27 gates of 11 types.
``flow/spare_map.py`` maps them again with ABC onto the spare gate types alone, which gives
40 gates: 11 nand2, 10 nor2, 10 inv, 8 a21oi and 1 mux2. ECO 1's netlist has no net for the
rising edge itself, so the logic behind it is copied, and the old gates that it replaces go
dead.

``flow/trig_eco.tcl`` puts each gate on a free spare of its type near the mean of the pins
on its nets and moves it in passes to a nearer one as the other gates settle, and puts the
register on the nearest free spare register. Every pin is reconnected in metal, and no
cell is added, moved or removed. The stage's report is
``build/trig/reports/trig_spares.rpt``.

Spares used
-----------

The figures are those of trig-17 (the build of 4b68155), from
``build/trig/reports/trig_spares.rpt``; trig-18 of the release run is the same database
(:doc:`release_14`, Repeatability). The distance is from the mean of the pins on the
gate's nets, with a net of more than four pins counted by its driver.

.. list-table::
   :header-rows: 1

   * - gate of the change
     - count
     - spares used (module spare_NN)
     - distance (um)
   * - register
     - 1
     - sdfrbpq_1 of 29
     - 71.8
   * - nand2
     - 11
     - nand2 of 07 (2), 27, 29, 30, 31 (2), 32 (2), 33 (2)
     - 35.0 to 178.2
   * - nor2
     - 10
     - nor2 of 01, 07 (2), 25, 29, 31 (2), 32 (2), 33
     - 1.7 to 219.4
   * - inv
     - 10
     - inv_1 of 07, 26, 29, 30, 31, 32, 33, and nand2 with joined inputs of 01, 29 and 30
     - 3.8 to 91.4
   * - a21oi
     - 8
     - a21oi of 07, 26, 28 to 33
     - 39.0 to 130.2
   * - mux2
     - 1
     - mux2 of 33
     - 40.3
   * - buffer
     - 1
     - buf_2 of 32
     -

All modules used but 01 and 07 are on the fine grid between ``regs`` and ``chirp_ctl``.
The register's clock and scan pins stay as the base has them, so chain 1 keeps its length
and core_clk's leaf its load. Its reset takes a load of ``u_core/net13978``, a leaf of the
rst_n tree with a load to spare. The spare buffer of module 32 takes one load of
``u_regs/net10268`` (driven by ``place10269``) and drives it and one gate of the change,
so that the net, which another gate of the change also reads, keeps to 8 loads.

Dead gates
----------

Seventeen gates of the old edge logic drive nothing once the targets read the new logic:
``chirp_ctl`` ``_077_``, ``_083_``, ``_084_``, ``_086_``, ``_087_``, ``_089_`` to
``_094_``, ``_098_`` and ``_099_``, and ``regs`` ``_2878_``, ``_2880_``, ``_2889_`` and
``_2893_``. Each input is moved to the nearest tie-low cell with a load to spare (at most
92.3 um away), so that the gates hold still. The one spare tie cell that the change leaves
without a load (``spare_31_tie_1``) takes an input of a free spare of its neighbour tie
(``spare_31_xor2_6/A``), so that no tie output is left open.

Nets and masks
--------------

The change moves pins on 96 nets (``build/trig/changed_nets.txt``): the nets of the spare
gates, buffer and register, the nets where they meet the base, the spare tie nets that
lose or gain loads, and the inputs of the dead gates and the ties they join. The first
routing session let go 9 held nets that its violations named (``freed_nets.txt``: among
them ``u_core/adc_reset`` and the core_clk leaf net
``clknet_leaf_17_core_clk_trunk_9_net_regs``), and the second session routed clean.
These 105 nets are routed again on Metal2 to Metal4, and sign-off counts 122 nets
rerouted. The new masks are Metal1 to Metal4 and Via1 to Via3. The cells, their places and
the fill are unchanged.

Held layers
-----------

The wiring of every other net is held, so that Metal5, TopMetal1, TopMetal2 and the vias
above Metal4 stay as ECO 1 has them. The routing runs in a scratch session from the DEF
of the edited database (``flow/trig_route.tcl``), in which each held net is special with its
shapes as special wires, and the routed nets' wiring is rebuilt in the edited database
from that session's DEF (``flow/trig_final.tcl``). Three attempts were made on clip-15, the ECO 1 database of this
session's first base with spares.

1. Every net that keeps its pins held. The router ended each of 37 iterations with 9 to 14
   Metal2 spacing and short violations beside the spare modules, since the held wires took
   every access point of some spare pins.
2. Nets without wiring above Metal4 let go where their Metal1 or Metal2 wiring passed
   within 2 um of a changed pin (556 nets). The router then stayed at 56 violations. A
   second routing in the same session, after letting the violating held nets go, stopped
   with DRT-0218 on them.
3. Every net held at first, and each held net without wiring above Metal4 that a
   violation names let go in a new session (4 nets, second session clean). The held
   wiring was first built without its patches (RECT), which the router then did not see,
   and sign-off's routing check found 18 Metal2 and Metal4 spacing violations beside them;
   with the patches held too, routing passes. A gate of the change that reads a net with
   wiring above Metal4 reads a buffered copy of it instead where one has a load to spare,
   and a dead gate's input on such a net stays there.

On clip-16, the third attempt left one net whose Metal5 changed: ``u_core/net11596``
gained input A of ``trig_gate_11`` (spare ``spare_07_nand2_1`` on trig-16,
``spare_33_nand2_0`` from trig-16b on), and its Via4 at
(762.72, 1052.52) um and the Metal5 piece above it were gone. It had no buffered copy with
a load to spare within three buffers (its driver's input and the other branch,
``u_regs/net11595``, have wiring above Metal4 or eight loads).

On clip-17 and clip-18, the bases of 4b68155, the same scripts change no net with wiring
above Metal4. No gate of the change and no dead gate's input lands on such a net
(``trig_gate_11`` reads ``u_core/rcs_address[3]`` instead, and ``u_core/net11596`` keeps
its six pins), and none of the nine nets that the first session let go has wiring there. Sign-off's
frozen check passes every item on trig-17 and trig-18, the layers Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2 among them, so the held-layers rows are gone from
``signoff/pending``. Why the change read that net on clip-16 alone is traced below.

Nets above Metal4 on clip-16
----------------------------

``flow/patch_cells.py`` cuts each cone of the change at a net of ECO 1's netlist with the
same signature, which a SAT proof then confirms. Of the nets with that signature it passes
over every one whose driver already has eight loads (the kit's fanout limit), and tries
the rest with nets driven by logic ahead of nets driven by a buffer, then by the shortest
name. Input A of ``trig_gate_11`` (a nand2) is bit 3 of lane slot 0's table address in the
patched netlist. It equals ``u_core/rcs_address[3]``, the output of the register
``u_regs/u_request/data_out[35]``, and the buffered copies below it:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads on clip-16
     - loads on clip-18
     - wiring above Metal4
   * - ``u_core/rcs_address[3]``
     - register ``data_out[35]``
     - 8
     - 1 (``fanout15460``) and the diode ``ANTENNA_272``
     - none
   * - ``u_core/net15459``
     - buf_2 ``fanout15460``
     - (no such net)
     - 8
     - none
   * - ``u_core/net11596``
     - buf_2 ``place11597``
     - 5
     - 5
     - Metal5 and Via4 on both
   * - ``u_core/u_regs/net11595``
     - buf_1 ``place11596``
     - 8
     - 8
     - none

On clip-16 the register's own net was full, so the cut took ``u_core/net11596``, the only
equal net with a load to spare (``trig_cells.rpt``: ``proved:
u_core/lane_slot[0].u_lane/table_address[3] = u_core/net11596``). The ECO 2 stage then
looked for a buffered copy of it with a load to spare and found none, because the nets
above and below it were full too. The gate read the net itself, and the routing session
rebuilt the net on Metal2 to Metal4.

On route-18 the base's eco_1 stage put the antenna diode ``ANTENNA_272`` on
``u_core/rcs_address[3]``, which took the net to nine pins besides its driver, and the
eco_2 stage's repair split it with the buffer ``fanout15460``, which now drives the eight
loads. The register's net is left with one load and a register driver, so the cut takes it
(``proved: ... = u_core/rcs_address[3]`` on trig-18). The diode is in route-18's
``eco_1.odb`` and the buffer in its ``eco_2.odb``, and neither is in any stage of route-16.
The two bases' ``edits.tcl`` differ in this one net alone. The difference is therefore the
base's net structure around one antenna diode, read through the fanout limit of the cut,
and not a rule of ECO 2. ``u_core/net11596`` keeps its Metal5 on clip-18 and trig-18, so a
base on which the register's net is full brings the case back.

The ECO 2 stage (``flow/trig_eco.tcl``) now finds such a case itself. When a pin of the
change first joins or leaves a net, the stage reads whether that net has wiring above
Metal4 or a non-default rule. Every pin of the change on such a net is listed in
``trig_spares.rpt`` and in the log, on lines that begin ``above Metal4:``. They cover a gate
input that moved to a buffered copy (with the copy's name), a dead gate's input that stays,
and every pin that joins or leaves the net. A gate input on such a net that has no buffered
copy with a load to spare still joins it, so that the list is whole, and a full net of this
kind is no longer split. Any net with wiring above Metal4 whose pins change is marked
rerouted, and the stage then stops with exit status 1 before it writes the edited database,
naming the nets. A dead gate's input
that stays on such a net is marked held, and stops nothing, when no pin of the change joins
or leaves that net. The routing session holds every net outside ``changed_nets.txt`` as it
is and lets go only held nets without wiring above Metal4, so the wiring of a held net is
not touched. On a net that another pin of the change moves, the same input is listed under
rerouted and stops the stage.

On a copy of clip-16's final database with trig-16e's ``edits.tcl`` (the five attempts have
the same edits)::

  above Metal4: rerouted u_core/net11596, pin spare_33_nand2_0/A joins, no buffered copy with a load to spare
  above Metal4: held u_core/net12808, pin u_core/u_chirp_ctl/_090_/B stays on it (dead gate)
  above Metal4: 2 nets with pins of the change, 1 of them rerouted
  Error: trig_eco.tcl, 665 the change moves pins on nets with wiring above Metal4, which would be routed again on Metal2 to Metal4 against the frozen layers: u_core/net11596 (every such pin is listed in build/trig16/reports/trig_spares.rpt)

On a copy of clip-18's final database with trig-18's ``edits.tcl``::

  above Metal4: 0 nets with pins of the change, 0 of them rerouted

.. list-table::
   :header-rows: 1

   * - figure
     - trig-16e
     - clip-16, checked stage
     - trig-18
     - clip-18, checked stage
   * - ``trig_gate_11`` input A
     - ``u_core/net11596``
     - ``u_core/net11596``
     - ``u_core/rcs_address[3]``
     - ``u_core/rcs_address[3]``
   * - nets above Metal4 with pins of the change
     - not listed
     - 2
     - not listed
     - 0
   * - of them rerouted
     - 1, found by sign-off's frozen check
     - 1, the stage stops
     - 0
     - 0
   * - edited database
     - written
     - not written
     - written
     - equal to trig-18's

What was run, in a build folder of its own with copies of the two release runs' databases
and at 4 threads:

- ``flow/trig_eco.tcl`` on clip-16, as above. Its ``trig_spares.rpt`` equals trig-16e's
  but for the three added lines.
- ``flow/trig_eco.tcl``, ``flow/trig_route.tcl``, ``flow/trig_final.tcl`` and
  ``flow/eco_check.tcl`` on clip-18. ``STAGES="edited final" bash
  scripts/compare_builds.sh`` against trig-18 gives ``edited same`` and ``final same``, and
  ``changed_nets.txt``, ``routed.def``, ``final.def``, ``trig_slack.rpt`` and the check's
  log are equal to trig-18's. The spares report gains only the summary line.
- ``flow/clip_eco.tcl`` (with its shared procedures now in ``flow/lib/eco.tcl``) and
  ``flow/eco_check.tcl`` with ECO 1's settings on route-18's final database with clip-18's
  edits. ``STAGES="clip_route final"`` gives ``same`` for both, and the check's log equals
  clip-18's.
- The former ``flow/clip_check.tcl`` and ``flow/trig_check.tcl`` beside ``flow/eco_check.tcl``
  on copies of clip-18's ``clip_route.odb`` and trig-18's ``final.odb``. The logs (185 and
  205 lines) and every file written are equal.
- ``flow/eco_check.tcl`` on a copy of clip-18's ``clip_route.odb`` with the wire of
  ``u_core/net11596`` removed, which stops with ``nets without wiring: u_core/net11596``.

Sign-off was not run, since no database differs from trig-18's, and no base other than
route-16 and route-18 was tried. The cut in ``flow/patch_cells.py`` is unchanged and can
still choose a net with wiring above Metal4, because it reads the netlist alone. The stage
then stops, and the base or the cut must change before ECO 2 can be made.

Results
-------

ECO 2 ran five times on clip-16 in the release run's folder. The first (trig-16, at
86a3ad0, ``make signoff-trig``) chose each spare nearest the mean of all cells on its nets,
and a net of many loads pulled gates up to 265 um from their logic. Sign-off (signoff-trig-16)
then read core_clk setup -1.214 ns at slow, into ``chirp_ctl/pass_start`` through six spare
gates in modules 31, 26, 27, 01, 26 and 28, whose outputs drove 62 to 135 fF at slews up to
1.76 ns, and one buffer (``u_regs/place10269``) at 9 loads. trig-16b (efedcb7) counts a net
of more than four pins by its driver and moves gates to spares nearer the mean of their
pins, and read -0.272 ns on the flow's extraction, which equalled sign-off's -1.214 ns on
trig-16. trig-16c (e44ad95) lets an inverter take a spare nand2 with both inputs joined and
hands one load of a full net to a spare buffer, and met core_clk setup: its worst path is
the base's. It also took the spare register's reset from a reset tree net one level up,
whose Via4 and Metal5 piece then went. trig-16d (b13b42c) joins the reset to a leaf
through a spare buffer instead.

.. list-table::
   :header-rows: 1

   * - figure
     - clip-16
     - trig-16
     - trig-16c
     - trig-16d
   * - sign-off run
     - signoff-clip-16
     - signoff-trig-16
     - signoff-trig-c
     - signoff-trig-16d, some checks
   * - core_clk setup, slow (ns)
     - +0.232
     - -1.214
     - +0.232
     - +0.232
   * - core_clk hold, fast (ns)
     - +0.051
     - +0.051
     - +0.051
     - +0.051
   * - fanout over 8
     - none
     - 1 pin (9)
     - none
     - none
   * - nets rerouted
     - 57 (ECO 1)
     - 118
     - 117
     - 118
   * - Metal5 and Via4 changed
     - (start)
     - 1 net
     - 2 nets
     - 1 net
   * - cells added, moved, removed
     - 13, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - power (mW)
     - 24.251
     - 24.259
     - 24.259
     - not run

The full sign-off run on trig-16c (signoff-trig-c) passed DRC, LVS, equivalence, gate-level
simulation, the bench and every other check but three. Slack was open only at the DAC
window, frozen only at its two nets' Metal5 and Via4, and the goals failed at
``cells_removed`` 1: the change had left a spare tie cell with no load and its output
open, which sign-off counts as a removed cell. From 09cf413 such a tie takes an input of a
free spare from its neighbour tie of the same kind. trig-16e, built so in the same folder,
read 0 cells added, moved and removed and 118 nets rerouted, with frozen open only at
``u_core/net11596``, on part of the sign-off run (signoff-trig-e).

On the base of 4b68155 the same scripts made trig-17 and, in the release run, trig-18,
equal stage for stage (:doc:`release_14`). Their full sign-off runs read:

.. list-table::
   :header-rows: 1

   * - figure
     - clip-18 (before)
     - trig-18 (after)
   * - sign-off run
     - signoff-clip-18
     - signoff-trig-18
   * - core_clk setup, slow (ns)
     - +0.261
     - +0.261
   * - core_clk hold, fast (ns)
     - +0.052
     - +0.051
   * - adc_clk setup, slow / hold, fast (ns)
     - +1.638 / +0.070
     - +1.635 / +0.070
   * - DAC window, setup / hold at slow (ns, listed)
     - -0.106 / -0.094
     - -0.106 / -0.094
   * - cells added, moved, removed
     - 13, 0, 0 (ECO 1)
     - 0, 0, 0
   * - nets rerouted (goal)
     - 58 (105)
     - 122 (150)
   * - frozen
     - 5 of 5
     - 12 of 12, layers Metal5 to TopVia2 included
   * - power (mW), cell area (um2)
     - 24.311, 792,962
     - 24.319, 792,962

The change adds 0.008 mW and no cell area. The worst core_clk setup path is the base's
on both. DRC, LVS, equivalence, gate-level simulation, the bench and the mutants check
pass on trig-18, and the project's checks pass 7 of 7 (core_clk skew 0.469 ns at slow,
scan shift through 1790, 1789, 1791, 322 and 145 registers). The spare delay cells and
diodes were not needed: the hold repair had nothing to do, and the antenna check passes
without them.
