Third whole sign-off run, signoff-3
===================================

``signoff run signoff/ramie.toml --record`` ran on the databases of run route-3 (RTL
2842cc1, flow 426ae9c): ``build/flow/synth.v``, ``build/flow/final.odb`` and
``build/flow/final.gds``. It started at 20:02 beside the project's checks, the hand-off
views and a CI run, and ended at 21:22, after 80 minutes, with this verdict line::

  SIGNOFF FAIL ramie (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The antenna and clocks checks fail only because their pending rows no longer match a
failing item, and those rows are now removed. A run of four checks on the same databases
with the rows removed gave PASS for antenna and clocks and OPEN for electrical and slack::

  signoff run signoff/ramie.toml --only antenna,clocks,electrical,slack --out build/signoff/confirm

With ``--record`` the record check wrote
its 19 figures to ``runs/signoff.csv`` instead of comparing them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - verdict
     - figure or first failing item
   * - bench, coverage, mutants, gatesim
     - pass
     - bench runs 59 s in all; 27 of 30 mutants caught in the all draw and 14 of 20 in the
       control draw (one more proved equivalent); survivors 2, 4, 20, 91, 93, 96, 100, 102
       and 104 stay as listed
   * - equiv, rtl, structure, crossings
     - pass
     -
   * - placement, macros, grid, routing
     - pass
     - 0 router violations
   * - power, ir
     - pass
     - 25.89 mW on the workload, static drop 0.27% on VDD (3.26 mV) and 0.24% on VSS
       (2.92 mV) against 3%
   * - lvs
     - pass
     - 27 of 27 items, SRAMs and pads as the kit's black boxes
   * - drc
     - pass
     - every deck clean with the fill of commit 534b66a (4,796 s); 935 markers where a bond
       pad meets its I/O cell lie inside the kit's black boxes and are not counted
   * - sdc, constrained, exceptions, corners, parasitics, size
     - pass
     -
   * - antenna
     - pass, row stale
     - no net over its ratio (one at 276 in signoff-2)
   * - clocks
     - pass, row stale
     - every register clock pin within 150 ps at typical (163 ps in signoff-2)
   * - slack
     - open
     - setup -0.148 ns func slow on core_clk (11 endpoints, was -1.682 ns); core_clk hold
       +0.039 ns at fast (was -0.021 ns); DAC output setup -1.232 ns and hold -0.207 ns at
       slow, setup -0.853 ns at typical and -0.578 ns at fast
   * - electrical
     - open
     - 9 SRAM inputs of lane 0 above their 0.595 ns slew limit at slow (1.083 ns at most,
       was 0.747 ns), one of them over 0.476 ns at typical (0.632 ns), and one repair
       buffer at 308.8 fF against 300 fF with its antenna diodes
   * - goals
     - pass
     - 4 of 4 items
   * - record
     - not applicable
     - figures written, not compared (``--record``)

Worst slack by path group, from the run's path reports (ns, setup / hold; dac_clk is the
DAC pins):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk
     - adc_clk
     - spi_sck
     - dac_clk
   * - func, slow
     - -0.148 / +0.095
     - +2.386 / +0.296
     - +6.208 / +0.482
     - -1.232 / -0.207
   * - func, typical
     - +2.971 / +0.064
     - +2.152 / +0.167
     - +9.365 / +0.278
     - -0.853 / +0.026
   * - func, fast
     - +4.797 / +0.039
     - +2.047 / +0.090
     - +11.009 / +0.156
     - -0.578 / +0.222
   * - shift, slow
     - +21.187 / +0.111
     - +1.081 / +0.154
     - +1.208 / +0.482
     -
   * - shift, typical
     - +24.456 / +0.064
     - +4.172 / +0.167
     - +4.365 / +0.278
     -
   * - shift, fast
     - +26.124 / +0.039
     - +5.778 / +0.090
     - +6.010 / +0.156
     -

Causes
------

The setup miss is now logic depth in the update engine's first multiply, not wiring (see
:doc:`route_3`). The DAC window is the structure of DR3 (:doc:`dac_clock`). The SRAM
input slews come from repair buffers that the placement estimate puts on a straight line
through the SRAM: lane 0's delay-line ``A_DIN[14]`` is driven by an ``sg13g2_buf_1`` 370 um
from its pin. The eco stage of the next flow commit gives each such pin a buffer of its
own beside the macro edge (below).

A third eco round, trial
------------------------

The eco stage with that step was run once more as a third round on a copy of route-3's
``eco_2.odb`` (``BUILD_DIR=build/eco3trial ECO_SOURCE=eco_2 ECO_TARGET=eco_3``, 4 threads),
and its database was judged alone::

  signoff run signoff/ramie.toml -D build=build/eco3trial --only electrical,slack,clocks --out build/signoff/eco3

Twelve SRAM inputs above 0.55 ns got a buffer 5 um outside their macro's edge. The
electrical items fell from 9 slew pins and one capacitance pin to 2 slew pins (lane 0's
sine-table ``A_DIN[15]`` at 0.618 ns and delay-line ``A_DIN[15]`` at 0.598 ns against 0.595
ns), which were under 0.55 ns before the round. Setup went from -0.148 to -0.119 ns, the DAC
window was unchanged and the clocks check passed. Only those three checks ran on it, and
no GDS was made from it, so the figures of this record stay those of route-3.

Not run or not judged
---------------------

No ``[[fault]]`` is listed, so the ``faults`` check has nothing to plant. The bench runs
took 59 s against the 40 s that ``signoff`` advises.
