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
