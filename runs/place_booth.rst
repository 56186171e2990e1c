Placement with Booth recoding and port cells at the pads
========================================================

RTL a069a19 was placed again with flow commit 9a2ce88 from an empty build folder
(``make all ci-flow cts image``). Three changes were made one after the other, each judged
on the placement of the whole chip.

Booth recoding of the multipliers, decided in :doc:`lanes`, takes synthesis from 39,013
to 35,067 standard cells (35,065 without buffers, 5,717 registers), and the placed cell area
from 740,803 to 720,255 um2. core_clk came out at -0.080 ns and adc_clk at -0.048 ns.

adc_clk missed because the ADC capture registers were placed with the rest of ``adc_if``,
175 to 858 um from their pads. The flow now holds each ADC capture register and each DAC
output gate just inside the core edge in front of its pad while the rest is placed, and
legalization moves them onto rows. Every capture register then lies 123 to 128 um from
its pad's centre, which is as near as the pad ring allows, and adc_clk went to +0.320 ns.
core_clk went to -0.170 ns, on a path from the register file into the update engine.

That path carried 18 ``rebuffer`` cells in a row, 1.8 ns of a 7.8 ns arrival. repair_timing
had strung them along a side path and then could not repair through them. The placement
step now removes chained rebuffers after the first repair round and repairs again, with a
setup margin of 0.15 ns. Run alone, the margin gave -0.079 ns. With the chains removed
(17 cells), core_clk meets at +0.031 ns.

.. list-table::
   :header-rows: 1

   * - item
     - place-a069a19
     - place-booth
   * - standard cells at synthesis
     - 39,013
     - 35,067
   * - placed cell area (um2)
     - 740,803
     - 713,994
   * - utilization
     - 59.9%
     - 58.7%
   * - core_clk, func slow / shift slow (ns)
     - -0.039 / 31.628
     - +0.031 / 31.698
   * - core_clk, func fast (ns)
     - 4.619
     - 4.678
   * - adc_clk, func slow (ns)
     - 0.112
     - 0.320
   * - spi_sck, func slow (ns)
     - 8.867
     - 8.916
   * - dac_clk, func slow / fast (ns)
     - -5.200 / -2.108
     - -4.836 / -1.965
   * - recovery, func slow (ns)
     - 4.039
     - 4.102
   * - max delay, func slow / shift slow (ns)
     - 4.134 / 2.747
     - 3.491 / 3.095
   * - TNS, func (ns)
     - -66.5
     - -64.9
   * - ADC capture register to pad centre (um)
     - 175 to 858
     - 123 to 128

The picture of this run's placement was later replaced by that of run route-2
(``ramie_place.png``), drawn the same way: standard cells in blue, SRAMs in orange, pads and
bond pads in grey and the TopMetal stripes.

Stage times on 8 threads, with other jobs on the machine: synth 33 s, floorplan 3 s, scan
1 s, global_place 122 s, place 59 s, timing 17 s, CI checks 69 s, cts 170 s. The floorplan
check passed its 247 items, and ``tests/flow/floorplan_rules.tcl`` still makes it fail
with the same three items.

The first clock tree gives -0.624 ns on core_clk after repair, 176 chained rebuffers
removed, and hold is still open. The DAC window and the tree remain the open items.
