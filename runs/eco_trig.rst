ECO 2: CONTROL.TRIG_FALLING in metal alone
==========================================

ECO 2 adds CONTROL.TRIG_FALLING (*Ramie interface*, Trigger and swap) to ECO 1's final
database, clip-16 of release 1.4's release run, whose base masks are taken as made. The
patched copy of the sources (``make trig-source``) is synthesized on its own, and
``flow/patch_cells.py`` compares that netlist with clip-16's. It finds nine target
registers: the new ``u_regs/trig_falling``, seven registers of ``chirp_ctl`` whose next
state follows the trigger edge (``pending``, ``swap``, ``swap_wait[1:0]``, ``pass_start``,
``overrun``, ``measure_start``) and bit 4 of the read answer. Their cones, cut at the first
net that clip-16 already has, hold 27 gates of 11 types. ``flow/spare_map.py`` maps them
again with ABC onto the spare gate types alone, which gives 40 gates: 11 nand2, 10 nor2,
10 inv, 8 a21oi and 1 mux2. The clip-16 netlist has no net for the rising edge itself, so
the logic behind it is copied, and the old gates that it replaces go dead.

``flow/trig_eco.tcl`` puts each gate on a free spare of its type near the mean of the pins
on its nets and moves it in passes to a nearer one as the other gates settle, and puts the
register on the nearest free spare register. Every pin is reconnected in metal, and no
cell is added, moved or removed. The stage's report is
``build/trig/reports/trig_spares.rpt``.

Spares used
-----------

The figures below are those of trig-16d, whose spares trig-16e keeps (Results), from
``build/trig/reports/trig_spares.rpt`` of its folder. The distance is from the mean of the
pins on the gate's nets, with a net of more than four pins counted by its driver.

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
     - nand2 of 07, 27, 29, 30 (2), 31 (2), 32 (2), 33 (2)
     - 18.4 to 190.2
   * - nor2
     - 10
     - nor2 of 01, 07, 25, 29, 30 (2), 31 (2), 32 (2)
     - 1.7 to 226.4
   * - inv
     - 10
     - inv_1 of 01, 26, 27, 29, 30, 31, 32, 33, and nand2 with joined inputs of 07 and 29
     - 15.7 to 106.4
   * - a21oi
     - 8
     - a21oi of 07, 26, 28 to 33
     - 39.0 to 130.2
   * - mux2
     - 1
     - mux2 of 33
     - 35.4
   * - buffer
     - 2
     - buf_2 of 29 and 33
     -

All modules used but 01 and 07 are on the fine grid between ``regs`` and ``chirp_ctl``.
The register's clock and scan pins stay as the base has them, so chain 1 keeps its length
and core_clk's leaf its load. Its reset leaves were full and the level above them reaches
Metal5, so its reset takes the spare buffer of module 29, which also drives one load of
the nearest leaf of the rst_n tree. The other spare buffer (module 33) does the same for
``u_regs/net10268``, a net of 8 loads that a gate of the change reads, since none of its
buffered copies had a load to spare.

Dead gates
----------

Seventeen gates of the old edge logic drive nothing once the targets read the new logic:
``chirp_ctl`` ``_077_``, ``_083_`` to ``_094_``, ``_098_`` and ``_099_``, and ``regs``
``_2878_``, ``_2880_``, ``_2889_`` and ``_2893_``. Each input is moved to the nearest
tie-low cell with a load to spare (at most 116 um away), so that the gates hold still. One
input, ``_090_/B``, stays on ``u_core/net12808``, because that net has wiring on Metal5 and
would lose it if it were routed again.

Nets and masks
--------------

The change moves pins on 96 nets in trig-16d: the nets of the spare gates, buffers and
register, the nets where they meet the base, the spare tie nets that lose loads, and the
inputs of the dead gates and the ties they join. One spare tie cell (``spare_31_tie_1``)
is left with no load and its output open. Only these nets and the nets that the routing sessions
let go are routed again, on Metal2 to Metal4, and the new masks are Metal1 to Metal4 and
Via1 to Via3. The cells, their places and the fill are unchanged.

Held layers
-----------

The wiring of every other net is held, so that Metal5, TopMetal1, TopMetal2 and the vias
above Metal4 stay as clip-16 has them. The routing runs in a scratch session from the DEF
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

The third attempt leaves one net whose Metal5 changes: ``u_core/net11596`` gains an input
of the change (spare ``spare_07_nand2_1``), and its Via4 at (762.72, 1052.52) um and the
Metal5 piece above it are gone. It has no buffered copy with a load to spare within three
buffers (its driver's input and the other branch, ``u_regs/net11595``, have wiring above
Metal4 or eight loads). TopMetal1, TopMetal2 and their vias are unchanged, and so is the
wiring of every other net that reaches Metal5 or carries a non-default rule, the core_clk
trunk among them. The held-layers items stay listed in ``signoff/pending`` with this
figure.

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
simulation, the bench and every other check but three. Slack is open only at the DAC
window, frozen only at its two nets' Metal5 and Via4, and the goals failed at
``cells_removed`` 1: the change had left a spare tie cell (``spare_31_tie_1``) with no load
and its output open, which sign-off counts as a removed cell. The first ECO 2 build had no
such tie and read 0. From 09cf413 such a tie takes an input of a free spare from its
neighbour tie of the same kind. trig-16e, built so in the same folder (at 8 threads, where
the others ran at 7), reads 0 cells added, moved and removed, 118 nets rerouted, core_clk
setup +0.232 ns at slow and hold +0.051 ns at fast, and passes electrical, routing, antenna
and structure, with frozen open only at ``u_core/net11596`` (sign-off's frozen, slack,
electrical, routing, antenna and structure checks, signoff-trig-e). It is the best ECO 2
database, and the one that the current scripts make. The project's checks on it pass 6
of 7, as on the base: core_clk skew reads 0.626 ns at slow, since the change leaves the
clock tree as it is, and scan shift passes through chains of 1790, 1789, 1791, 322 and 145
registers. It has not had a full sign-off run.

DAC slack is the same on all four (-0.114 ns setup and -0.097 ns hold at slow, listed).
The area goal passes, since the change adds no cell (796,908 um2 on every ECO 2
database), and the power goal passes where it was measured. Frozen ports,
pins, pin order, outline, base layers and placement pass on each.

What was not run: trig-16d and trig-16e have only the sign-off checks named above (DRC,
LVS, the bench, gate-level simulation, equivalence on trig-16e, power and the goals were
not run on them), and trig-16d not the project's checks. The spare delay cells and diodes were not needed (no hold repair, and
the antenna check passes without them).
