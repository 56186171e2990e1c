Fourth whole sign-off run, signoff-4
====================================

``signoff run signoff/ramie.toml --record`` ran on the databases of run route-4 (RTL
c5f6981, flow 8217cfe): ``build/flow/synth.v``, ``build/flow/final.odb`` and
``build/flow/final.gds``. An earlier start at 03:06 was stopped when its parasitics check
found one net without a wire (:doc:`route_4`). The run on the repaired database started at
03:28 beside the project's checks, the hand-off views and a CI run, and ended at
04:50, after 82 minutes, with this verdict line::

  SIGNOFF OPEN ramie (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the record check wrote its figures to ``runs/signoff.csv`` instead of
comparing them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - verdict
     - figure or first failing item
   * - bench, coverage, mutants, gatesim
     - pass
     - bench runs 59 s in all; 27 of 30 mutants caught in the all draw and 15 of 20 in the
       control draw; survivors 2, 4, 20, 91, 93, 96, 100 and 103 stay as listed
   * - equiv, rtl, structure, crossings
     - pass
     -
   * - placement, macros, grid, routing, parasitics
     - pass
     - 0 router violations, every loaded net extracted
   * - power, ir
     - pass
     - 26.60 mW on the workload, static drop 0.30% on VDD (3.58 mV) and 0.30% on VSS
       (3.58 mV) against 3%
   * - lvs
     - pass
     - 27 of 27 items, SRAMs and pads as the kit's black boxes
   * - drc
     - pass
     - every deck clean (4,885 s); 935 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted
   * - sdc, constrained, exceptions, corners, size, antenna, clocks
     - pass
     - every register clock pin within its limit, adc_clk port skew within 0.75 ns
   * - slack
     - open
     - core_clk setup +0.070 ns at slow (was -0.148 ns) and hold +0.021 ns at fast; DAC
       output setup -0.105 ns and hold -0.117 ns at slow, setup -0.171 ns at typical and
       -0.165 ns at fast (was -1.232, -0.207, -0.853 and -0.578 ns)
   * - electrical
     - open
     - two pins of one lane 1 net over the 2.5 ns slew limit at slow (2.614 ns at the
       register's D pin), in both modes; every SRAM input within its limit (9 over in
       signoff-3) and every capacitance within its limit
   * - goals
     - pass
     - 5 of 5 items, the die at 5,280,800 um2 against 5,281,000 um2 with its seal ring
   * - record
     - not applicable
     - figures written, not compared (``--record``)

Worst slack by path group, from the run's path reports (ns, setup / hold; dac_clk is the
DAC pins; path is the max-delay group of the crossings):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk
     - adc_clk
     - spi_sck
     - dac_clk
   * - func, slow
     - +0.070 / +0.091
     - +2.305 / +0.256
     - +5.828 / +0.480
     - -0.105 / -0.117
   * - func, typical
     - +3.079 / +0.085
     - +2.122 / +0.142
     - +9.142 / +0.281
     - -0.171 / +0.100
   * - func, fast
     - +4.836 / +0.022
     - +2.042 / +0.060
     - +10.886 / +0.167
     - -0.165 / +0.258
   * - shift, slow
     - +20.921 / +0.159
     - +1.884 / +0.046
     - +0.828 / +0.480
     -
   * - shift, typical
     - +24.251 / +0.085
     - +4.667 / +0.142
     - +4.142 / +0.281
     -
   * - shift, fast
     - +25.960 / +0.021
     - +6.074 / +0.060
     - +5.886 / +0.167
     -

Causes
------

core_clk setup closed at its cause: the update engine's multiplies and read-modify-write
adds were pipelined (:doc:`update_engine`), and the routed database met setup before any
repair. The SRAM input slews closed at placement, with a buffer held in front of every SRAM
input (:doc:`place_sram_fanout`). The DAC window is the structure of DR3 after three
attempts (:doc:`dac_window`): the pads' own variation and rise-fall difference take 1.10 ns
of the 1.20 ns window at slow, and a delay cell on the forwarded clock can centre each
dac_clk edge at one corner only.

The two slew pins are lane 1's delay-line bypass multiplexer, an ``sg13g2_a21oi_1``
(``_3065_``) placed beside the delay line that drives ``delayed_sample[11]`` 515 um away.
The eco rounds repair slew on the flow's own extraction against the cells' Liberty limit
(2.507 ns at slow) with no margin, while sign-off extracts the net on its own and holds
every pin to the 2.5 ns of ``[timing]`` in ``signoff/ramie.toml``. A slew margin in the eco
rounds' ``repair_design``, like their 10% capacitance margin, would cover the difference.
That change needs a new build and was not made in this run.

Not run
-------

The RTL comparison is not a full proof: 398 of its 18,880 compare points (high product bits
of the lanes' coefficient multipliers) rest on 20,000 random cycles, as the check notes. The
hand-off views were written from this database after the run started. The scan chains
were checked by the project's ``scan_shift.sh``, not by ``signoff``, which does not trace
them.
