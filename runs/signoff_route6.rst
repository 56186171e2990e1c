Whole sign-off run, signoff-6
=============================

Run signoff-6 is ``make signoff SIGNOFF_ARGS=--record`` on build route-6 (:doc:`route_6`),
in the clone that built it, after that clone was brought to commit f05431d. That commit
changes only ``signoff/pending``, from which it removes the electrical row, so make rebuilt
nothing and went straight to ``signoff run signoff/ramie.toml --record`` and then
``scripts/run_checks.sh build/flow/final.odb``. The sign-off command ran from 14:00 to
15:31 (91 minutes; DRC alone 5,342 s) and the project's checks until 15:38. Verdict line::

  SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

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
     - bench 38.4 s of simulation; 27 of 30 mutants caught in the all draw and 16 of 20 in
       the control draw, with mutant 107 proved equivalent; survivors 2, 4, 20, 91, 93, 96
       and 100, as in signoff-5
   * - equiv, rtl, structure, crossings
     - pass
     - the RTL comparison rests on 20,000 random cycles for 398 of 18,880 points, as before
   * - placement, macros, grid, routing, parasitics
     - pass
     - 0 router violations, every loaded net extracted
   * - power, ir
     - pass
     - 26.61 mW on the workload, static drop 0.30% (3.61 mV) on the worse rail against 3%
   * - lvs
     - pass
     - 27 of 27 items, SRAMs and pads as the kit's black boxes
   * - drc
     - pass
     - every deck clean (5,342 s); 935 markers where a bond pad meets its I/O cell lie
       inside the kit's black boxes and are not counted
   * - sdc, constrained, exceptions, corners, size, antenna, clocks
     - pass
     -
   * - electrical
     - pass
     - 19 of 19 items: no pin over the slew, capacitance or fanout limits in either mode at
       any corner (one pin at 301.2 fF in signoff-5)
   * - slack
     - open
     - core_clk setup +0.092 ns at slow and hold +0.032 ns at fast; DAC output setup
       -0.107 ns and hold -0.118 ns at slow, setup -0.169 ns at typical and -0.164 ns at
       fast, under the pending row
   * - goals
     - pass
     - 5 of 5 items, the die at 5,280,804 um2 against 5,281,000 um2 with its seal ring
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
     - +0.092 / +0.088
     - +2.250 / +0.248
     - +5.787 / +0.480
     - -0.107 / -0.118
   * - func, typical
     - +3.104 / +0.068
     - +2.089 / +0.132
     - +9.119 / +0.281
     - -0.169 / +0.096
   * - func, fast
     - +4.859 / +0.032
     - +2.018 / +0.052
     - +10.873 / +0.167
     - -0.164 / +0.256
   * - shift, slow
     - +20.915 / +0.132
     - +1.937 / +0.091
     - +0.787 / +0.480
     -
   * - shift, typical
     - +24.248 / +0.068
     - +4.702 / +0.132
     - +4.119 / +0.281
     -
   * - shift, fast
     - +25.959 / +0.032
     - +6.101 / +0.052
     - +5.874 / +0.167
     -

The project's checks
--------------------

``scripts/run_checks.sh build/flow/final.odb`` ran after the sign-off command and passed
all seven checks::

  PASS clock_insertion: slow insertion 3.209 skew 0.561 capture 0.260 launch 0.172 groups 0.123;
       fast insertion 1.426 skew 0.266 capture 0.101 launch 0.088 groups 0.063
  PASS skew_table: ADC lane spread slow rise 0.251; fast rise 0.082; slow fall 0.070;
       fast fall 0.033; slow dac_d -0.533 to -0.196; fast dac_d -0.496 to 0.192
  PASS utilization: 50.0% (cells 665794 um2, macros 641977 um2, core 2617795 um2), limit 52%
  PASS four_state: samples 13610, unknown: dac_d 0, dac_clk 0, spi_miso 0, scan_out 0
  PASS scan_shift: chains of 1778, 1778, 1778, 322, 145 registers each shift through in
       exactly their length
  PASS check_views: outline 2298.000 x 2298.000 um in LEF and GDS, 51 LEF pins in the GDS,
       47 in the netlist, Liberty slow, typ, fast loaded
  PASS fanout_trees: final (slow)

The datapath reset tree has 5 levels and 3.524 ns of insertion for 3,542 sinks on the final
database, against 2.462 ns for 3,541 sinks in signoff-5, within its budget of one core_clk
period (8.333 ns); scan_en has 9 levels and 5.680 ns. Which cell of the eco rounds added
the sink and the 1.06 ns was not looked into.

Result against issue 9
----------------------

Every check of the sign-off command passes except slack, and the only slack items open are
the four DAC window items of DR3 under the pending row ``ramie:slack``, after three
attempts (:doc:`dac_window`). core_clk setup and hold, and every other clock, pass at every
corner in both modes.

Not run
-------

The RTL comparison is not a full proof (398 points on random cycles). The scan chains
were checked by the project's ``scan_shift.sh``, not by ``signoff``, which does not trace
them. The hand-off views were built by route-6 before the run and checked by
``check_views.py`` in the project's checks.
