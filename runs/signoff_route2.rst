Second whole sign-off run, signoff-2
====================================

``signoff run signoff/ramie.toml`` ran on the databases of run route-2 (RTL 2842cc1, flow
5381b1d): ``build/flow/synth.v``, ``build/flow/final.odb`` and ``build/flow/final.gds``. It
started at 14:11 with other jobs on the machine and ended at 15:45, after 94 minutes, with
this verdict line::

  SIGNOFF FAIL ramie (not signed off): 24 passed; failed: antenna, clocks, record; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The DRC took 5,670 s, most of it in its last deck (``extra0.drc``, 4,652 s). An earlier
version of this record, written while that deck was still running, said that the run had
no verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - verdict
     - figure or first failing item
   * - bench, coverage, mutants, gatesim
     - pass
     - all runs on both netlists; survivors 2, 4, 20, 91, 93, 96, 100, 102 and 104 of the
       mutants check stay as listed
   * - equiv, rtl, structure, crossings
     - pass
     - 407 of 18,590 compare points of ``rtl`` rest on random cycles (the coefficient
       multipliers)
   * - placement, macros, grid, routing
     - pass
     - 0 router violations
   * - power, ir
     - pass
     - 25.88 mW on the workload, static drop 0.27% (3.26 mV) against 3%
   * - lvs
     - pass
     - 27 of 27 items, SRAMs and pads as the kit's black boxes
   * - sdc, constrained, exceptions, corners, parasitics, goals, size
     - pass
     -
   * - slack
     - open
     - setup -1.682 ns func slow on core_clk (16 endpoints); hold -0.021 ns at fast in both
       modes (6 endpoints); DAC output setup -1.227 ns and hold -0.208 ns at slow, setup
       -0.850 ns at typical and -0.575 ns at fast
   * - electrical
     - open
     - 10 SRAM inputs of lane 0 above their 0.595 ns slew limit (0.747 ns at most)
   * - clocks
     - fail
     - one register clock pin at 163 ps slew at typical against 150 ps, on a leaf buffer
       with eight sinks; the item was not yet listed when the run began
   * - antenna
     - fail
     - one net at a ratio of 276 on Metal4 against 200; not yet listed when the run began
   * - drc
     - open
     - the density deck gave 15 items (M2.j once, M2Fil.h 3, M3Fil.h 4, M4Fil.h 2, M5Fil.h 5),
       and the other decks (``extra0`` to ``extra5``, wells, front and back) none. The
       reworked fill removed the 15 items (:doc:`fill_density`)
   * - record
     - fail
     - five bench figures were not in ``runs/signoff.csv``, which held the figures of
       signoff-1614; it was renewed by
       ``signoff run signoff/ramie.toml --record --only timing,layout,size,goals`` on the
       same databases

Worst slack by clock, from the run's path reports (ns):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core_clk setup / hold
     - adc_clk setup / hold
     - spi_sck setup / hold
     - dac_clk (the DAC pins) setup / hold
   * - func, slow
     - -1.682 / +0.063
     - +2.385 / +0.301
     - +6.361 / +0.482
     - -1.227 / -0.208
   * - func, typical
     - +2.213 / +0.020
     - +2.152 / +0.171
     - +9.450 / +0.278
     - -0.850 / +0.026
   * - func, fast
     - +4.371 / -0.021
     - +2.048 / +0.091
     - +11.055 / +0.155
     - -0.575 / +0.221
   * - shift, slow
     - +21.186 / +0.074
     - +1.081 / +0.157
     - +1.361 / +0.482
     - not timed
   * - shift, fast
     - +26.120 / -0.021
     - +5.778 / +0.091
     - +6.055 / +0.155
     - not timed

Against signoff-1614 the worst core_clk setup went from -3.594 to -1.682 ns, core_clk hold
at slow from -0.253 to +0.063 ns, the DAC output hold from -1.097 to -0.208 ns, and the
clock fanout and SRAM read-pin capacitance items are gone. The DAC output setup went from
-0.798 to -1.227 ns, since the data pins lost the buffer that placement had put in front
of them (:doc:`dac_clock`).

Setup on core_clk
-----------------

The worst path runs through a chain of 30 ``rebuffer`` cells that the repair at global
route strung along an update-engine path (:doc:`route_2`)::

  Startpoint: u_core/u_upd/early_read$_DFF_PN0_
  Endpoint: u_core/u_upd/writeback_phase[9]$_DFF_PN0_
                                    -1.6818   slack (VIOLATED)

The eco stage removes those chains and reached -0.125 ns on the extracted database, but
its detailed route stops with DRT-1010, so this GDS does not carry it.

Not run or not judged
---------------------

No ``[[fault]]`` is listed, so the ``faults`` check has nothing to plant. The runs of the
bench took 58 to 65 s together on the loaded machine, against the 40 s that ``signoff``
advises.
