Metal fill density
==================

The GDS is filled by ``flow/fill.py`` after the kit's seal ring. On the route stage of the
flow at commit 370b05b (run route-2), that fill left Metal2 under its 35% global minimum
and Metal2 to Metal5 under 25% in 800 um windows over the core, and sign-off's DRC gave 15
density items: M2.j once, M2Fil.h 3, M3Fil.h 4, M4Fil.h 2 and M5Fil.h 5.

Cause
-----

KLayout's ``fill_region`` returns the polygons in which no box fitted apart from the
remaining parts of the polygons that it did fill. The script passed only the remaining
parts on to the 1 um boxes, so the narrow gaps between the routed wires above the
standard cells, where no 3.5 or 4 um box fitted, got no fill at all. All boxes also sat on
one grid with its origin at the chip's corner, so a box went only where that grid happened
to fit, and Metal3 to Metal5 used 2 um gaps. The SRAMs were kept out on every layer,
although they draw only Metal1 to Metal4, so Metal5 and the top metals above them stayed
empty between the straps of their grid.

Fix
---

Both kinds of leftover now go on to the next, smaller box. The metal boxes are lined up
with each polygon of the free area rather than with one grid. So that boxes in
neighbouring polygons still keep their gap, the area grows by half the smallest gap and
each box counts that much wider, and every box is checked to lie on the 5 nm grid of the
off-grid rules. Strips of 1 x 4 and 1 x 2 um follow each layer's routing direction.
Metal2 takes 4.5 um boxes at 0.5 um gaps. Metal3 to Metal5 take 4 um boxes at 1.6 and
2.0 um gaps, which hold their global density near 53%, under the 60% maximum. A macro or
pad is kept out only on the layers that it draws, and pin shapes are kept out along with
drawn ones. Activ and GatPoly are filled exactly as before (19,346 and 28,692 boxes).

The fill took 212 s on the loaded machine, against 169 s for the earlier script in the
same build. It was run as the Makefile runs it, on a copy of the route-2
``final_sealed.gds`` in ``build/fill``.

Densities
---------

Global densities are the density deck's (``density.log`` of each sign-off run below).
Window densities were measured with a KLayout script outside the repository, over the
deck's windows (800 um, stepped by 400 um, and a row and column flush with the top and
right edges) inside the EdgeSeal boundary. Its global figures agree with the deck's.

.. list-table::
   :header-rows: 1

   * - layer
     - global before
     - global after
     - lowest window before
     - lowest window after
     - highest window after
     - kit's limits (global, window)
   * - Activ
     - 36.35%
     - 36.35%
     - 32.04%
     - 32.04%
     - 39.46%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 15.63%
     - 15.63%
     - 13.00%
     - 13.00%
     - 23.44%
     - at least 15%, none
   * - Metal1
     - 42.83%
     - 43.14%
     - 30.19%
     - 30.19%
     - 47.71%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 34.85%
     - 44.25%
     - 21.17%
     - 30.62%
     - 54.55%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 45.48%
     - 51.72%
     - 20.06%
     - 32.44%
     - 57.43%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 47.38%
     - 53.51%
     - 21.93%
     - 35.17%
     - 58.02%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 45.00%
     - 52.91%
     - 21.00%
     - 38.65%
     - 56.32%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 45.37%
     - 54.63%
     - 25.10%
     - 46.28%
     - 57.02%
     - 25 to 70%, none
   * - TopMetal2
     - 37.19%
     - 44.75%
     - 19.90%
     - 35.57%
     - 47.49%
     - 25 to 70%, none

The lowest window of Metal2 to Metal4, from (400, 800) um, holds two of the RCS banks
and standard cells, where the routing leaves the least room for fill.

Sign-off
--------

Both runs took ``synth.v``, ``final.odb`` and a ``final.gds`` of route-2 from
``build/fill``. Before, on the GDS as the flow filled it (the same file that signoff-2
judged)::

  signoff run signoff/ramie.toml -D build=build/fill/before --only drc --out build/signoff/fill_before
  OPEN  drc          3 of 8 items passed, 4881 s
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' ...
          fail rule/M2Fil.h: 3 of ...
          fail rule/M3Fil.h: 4 of ...
          fail rule/M4Fil.h: 2 of ...
          fail rule/M5Fil.h: 5 of ...

Its ``extra0`` deck found no marker, as in signoff-2. After, on the new fill::

  signoff run signoff/ramie.toml -D build=build/fill --only drc --out build/signoff/fill
  FAIL  drc          3 of 4 items passed, 4605 s
          fail pending/*: nothing fails under the pending row ramie:drc: remove the row
          note: not counted: 935 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The DRC now counts no violation (``drc_violations`` 0, from 15), and all ten lyrdb files
of the decks are empty but ``back.lyrdb``. That file holds the same 935 Pad.fR markers in
both runs (557 on Metal2, 69 on each of Metal3 to TopMetal1, 102 on TopMetal2), where the
kit's bond pad meets its I/O cell, and sign-off does not count them. The only failing item
asks for the pending row ``ramie:drc`` to be removed.

LVS was also run on the new fill, and passes::

  signoff run signoff/ramie.toml -D build=build/fill --only lvs --out build/signoff/fill_lvs
  PASS  lvs          27 of 27 items passed, 1325 s

Not checked
-----------

Only the ``drc`` and ``lvs`` checks ran on the new fill. The fill is not in the extracted
parasitics, so the coupling that the denser Metal2 to Metal5 fill adds to the routed wires
is in no timing figure. ``build/flow`` has not been rebuilt with the new script, and the window
figures rest on the project's own measurement, since the deck reports only failing
windows.
