ECO 2: CONTROL.TRIG_FALLING in metal alone
==========================================

ECO 2 adds CONTROL.TRIG_FALLING (*Ramie interface*, Trigger and swap) to ECO 1's final
database, clip-16 of release 1.4's release run, whose base masks are taken as made. The
patched copy of the sources (``make trig-source``) is synthesized on its own, and
``flow/patch_cells.py`` compares that netlist with clip-16's. It finds nine target
registers: the new ``u_regs/trig_falling``, seven registers of ``chirp_ctl`` whose next
state follows the trigger edge (``pending``, ``swap``, ``swap_wait[1:0]``, ``pass_start``,
``overrun``, ``measure_start``) and bit 4 of the read answer. Their cones, cut at the first
net that clip-16 already has, hold 27 gates of 12 types. ``flow/spare_map.py`` maps them
again with ABC onto the spare gate types alone, which gives 40 gates: 11 nand2, 10 nor2,
10 inv, 8 a21oi and 1 mux2. The clip-16 netlist has no net for the rising edge itself, so
the logic behind it is copied, and the old gates that it replaces go dead.

``flow/trig_eco.tcl`` puts each gate on the nearest free spare of its type to the mean of
the cells on its nets, and the register on the nearest free spare register. Every pin is
reconnected in metal, and no cell is added, moved or removed. The stage's report is
``build/trig/reports/trig_spares.rpt``.

Spares used
-----------

================ ===== ============================================= ===================
type             count modules (spare_NN)                             from its place (um)
================ ===== ============================================= ===================
sg13g2_sdfrbpq_1 1     30                                             66.9
sg13g2_nand2_1   11    07, 29, 30, 31, 32, 33                         17.6 to 189.7
sg13g2_nor2_1    10    01, 07, 26, 30, 31, 32, 33                     15.5 to 102.5
sg13g2_inv_1     10    01, 07, 26 to 33 (one each)                    55.5 to 264.7
sg13g2_a21oi_1   8     07, 26, 27, 29 to 33 (one each)                43.5 to 205.4
sg13g2_mux2_1    1     33                                             35.1
================ ===== ============================================= ===================

All but two of the ten modules used (01 and 07 of the coarse grid) are on the fine grid
between ``regs`` and ``chirp_ctl``. The register takes ``u_regs/net13968``, a leaf of the
rst_n tree beside it, as its reset. Its clock and scan pins stay as the base has them, so
chain 1 keeps its length and core_clk's leaf its load. Each module holds one inverter and
one a21oi, so the gates of those types spread over ten and eight modules and stand up to
265 um from their logic.

Dead gates
----------

Seventeen gates of the old edge logic drive nothing once the targets read the new logic:
``chirp_ctl`` ``_077_``, ``_083_`` to ``_094_``, ``_098_`` and ``_099_``, and ``regs``
``_2878_``, ``_2880_``, ``_2889_`` and ``_2893_``. Each input is moved to the nearest
tie-low cell with a load to spare (at most 92 um away), so that the gates hold still. One
input, ``_090_/B``, stays on ``u_core/net12808``, because that net has wiring on Metal5 and
would lose it if it were routed again.

Nets and masks
--------------

The change moves pins on 96 nets: the nets of the spare gates and the spare register, the
nets where they meet the base, the spare tie nets that lose loads, and the inputs of the
dead gates and the ties they join. Only these nets and the nets that the routing sessions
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

RESULTS
