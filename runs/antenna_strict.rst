Antenna rules without diode credit
==================================

The sign-off command's antenna check passes on every release database, and so does the
kit's antenna deck in its DRC run. Neither looks at the gates inside a macro through the
layout: the SRAMs and pads are judged by the areas in their LEF views, and the kit's deck
gives a net the credit of a diode that only a higher metal joins. Run antenna-8 read the
GDS of route-8 with a copy of the kit's antenna deck in which a diode protects a gate only
when the metals up to the layer being judged already join them, as during processing.
Every other gate, inside the SRAMs too, is held to the ratios without protection. The copy is made by a sed edit of the kit's deck outside the repository and is
not one of the project's checks.

Command (4 threads, 54 minutes on route-8's ``final.gds``)::

  klayout -b -r strict.drc -rd input=final.gds -rd topcell=ramie_chip \
    -rd report=strict.lyrdb -rd threads=4

Result
------

One net breaks the cumulative metal ratio (Ant.b, 200). Its two gate polygons sit inside the
delay-line SRAM of lane 1 (``u_core/lane_slot[1].u_lane/u_dl/u_ram``), 53 um above the
pin row, next to pin A_ADDR[3]. The net runs from the buffer held in front of that pin
(``sram_input1146``, ``sg13g2_buf_2``) to the pin, and the ratio is reported from Metal3
upwards because the sum passes 200 on Metal3.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - net
     - Metal1
     - Metal2
     - Metal3
     - cumulative
     - diode
   * - ``u_core/lane_slot[1].u_lane/u_dl/net1145``
     - 0.91
     - 87.83
     - 122.19
     - 210.92
     - none

No other gate of the chip reaches 200 without a diode. The sign-off command's notes on
closing (``signoff help closing``, section ihp-sg13g2) allow a ratio up to 220 in this
stricter reading, so no change is made to the released database. The next base release should put a diode beside each SRAM address
pin whose net is long on Metal3, or keep the buffers closer to the pins. The ECO of release
1.2 changes no SRAM net.

The same deck on clip-8's GDS, the ECO of release 1.2 (48 minutes), reports the same net
and nothing else, so the ECO's new wires, on which its antenna repair put 8 diodes, add no
item.

Release 1.3: clip-12 (antenna-12)
---------------------------------

Release 1.3's base puts an antenna diode in front of every SRAM input pin (292 of them).
The same deck, written by the same command from the kit's ``antenna.drc``, ran on the GDS of
clip-12, the ECO database of release 1.3's release run (:doc:`release_13`), with
``-rd threads=4``: 21:24 to 21:46, exit 0, report ``clip12.lyrdb`` (not committed).

The SRAM address net above is no longer reported. One cell is: two poly pieces of
``u_core/lane_slot[1].u_lane/_3487_`` (an ``sg13g2_nand2_1``) at (1147.87, 922.9 to
925.5) um, with a cumulative ratio through Metal4 of 200.37 against 200 (Metal4 178.37,
Metal3 20.11, Metal2 1.29, Metal1 0.59) and no diode, listed under Ant.b for Metal4 and for
each layer above (8 items in all). It stays below the 220 that ``signoff help closing``
allows in this reading; no change is made for it. The first attempt, on route-10's GDS,
ended at rule Ant.i without a report and has no result.

Release 1.3: route-14 and clip-14 (antenna-14)
----------------------------------------------

The same deck ran on the GDS of release 1.3's release run (:doc:`release_13`), each with
``-rd threads=4`` and both at once: route-14's ``final.gds`` 01:55 to 02:11 and clip-14's
01:55 to 02:12, exit 0 both, reports not committed.

The SRAM address nets are clean on both. Each reports the same one gate: two poly pieces at
x 1101.70 to 1101.83 um, y 1304.7 to 1307.1 um, the ``GATE`` input of the clock gate copy
``u_core/lane_slot[0].u_lane/shadow_bank[1].u_shadow_gate/u_cell_clone_3``
(``sg13g2_slgcp_1``) on ``net14549``, a nine-pin enable net of the cloned gates. Its
cumulative ratio through Metal4 is 201.18 against 200 (Metal4 184.42, Metal2 11.49, Metal3
4.06, Metal1 1.21), with no diode, listed under Ant.b for Metal4 and each layer above (8
items). It is below the 220 that ``signoff help closing`` allows in this reading, and no
change is made for it. clip-12's nand2 is not reported on route-14, whose cells and wires differ from route-12's
from the tree stage on.

Release 1.4 and the derivative: trig-18 and ramie9-t2 (antenna-18)
-------------------------------------------------------------------

The same deck, written by the same command from the kit's ``antenna.drc``, ran on the GDS
of trig-18, ECO 2's final database in release 1.4's release run (:doc:`release_14`), with
``-rd threads=2``: 15:11 to 15:28, exit 0. The report holds all 31 rule categories of the
deck (Ant.a to Ant.i on each layer) and no item, so no gate of the chip reaches a ratio of
200 without a diode in this reading. trig-18 carries the base, ECO 1's 13 cells and ECO 2's
rewired spares, so the reading covers all three layers of the release. The clock gate copy
that read 201.18 on route-14 is not reported, since route-18's clock gate groups differ.

The same deck ran on the GDS of ramie9-t2, the derivative's first final database
(:doc:`ramie9_trials`), with ``-rd threads=2``: 18:33 to 19:07, exit 0, all 31 categories
and no item.
