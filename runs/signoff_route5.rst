Release run, signoff-5
======================

The release run is ``make signoff SIGNOFF_ARGS=--record`` on the release build route-5
(:doc:`route_5`), in the clone that built it, after that clone was brought to the release
commit 6010dc3. The commits between ac94175 and 6010dc3 change the bench, the project's
checks, the documents and the pending list, and no input of a flow stage, so make rebuilt
nothing and went straight to ``signoff run signoff/ramie.toml --record`` and then
``scripts/run_checks.sh build/flow/final.odb``. The run started at 08:09 beside a trial
build on 6 threads and a CI run, and ended at 09:41 (the sign-off command), after 92 minutes, with this
verdict line::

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
     - bench 35.3 s; 27 of 30 mutants caught in the all draw and 16 of 20 in the control
       draw (15 in signoff-4); survivors 2, 4, 20, 91, 93, 96 and 100 stay as listed, and
       103 is caught by ``test=resets``
   * - equiv, rtl, structure, crossings
     - pass
     - the RTL comparison rests on 20,000 random cycles for 398 of 18,880 points, as before
   * - placement, macros, grid, routing, parasitics
     - pass
     - 0 router violations, every loaded net extracted
   * - power, ir
     - pass
     - 26.60 mW on the workload, static drop 0.30% (3.59 mV) on the worse rail against 3%
   * - lvs
     - pass
     - 27 of 27 items, SRAMs and pads as the kit's black boxes
   * - drc
     - pass
     - every deck clean (5,515 s); 935 markers where a bond pad meets its I/O cell lie inside the kit's black boxes and are not counted
   * - sdc, constrained, exceptions, corners, size, antenna, clocks
     - pass
     -
   * - slack
     - open
     - core_clk setup +0.024 ns at slow and hold +0.014 ns at fast; DAC output setup
       -0.114 ns and hold -0.124 ns at slow, setup -0.164 ns at typical and -0.161 ns at
       fast
   * - electrical
     - open
     - one pin at 301.2 fF against the 300 fF capacitance limit at slow in both modes
       (``u_core/place11485/X``); no pin over the 2.5 ns slew limit (two in signoff-4)
   * - goals
     - pass
     - 5 of 5 items, the die at 5,280,804 um2 against 5,281,000 um2 with its seal ring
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
     - +0.024 / +0.083
     - +2.273 / +0.257
     - +5.696 / +0.476
     - -0.114 / -0.124
   * - func, typical
     - +3.089 / +0.067
     - +2.102 / +0.141
     - +9.069 / +0.279
     - -0.164 / +0.103
   * - func, fast
     - +4.844 / +0.014
     - +2.027 / +0.061
     - +10.848 / +0.166
     - -0.161 / +0.261
   * - shift, slow
     - +20.925 / +0.152
     - +1.924 / +0.093
     - +0.696 / +0.476
     -
   * - shift, typical
     - +24.256 / +0.067
     - +4.695 / +0.141
     - +4.069 / +0.279
     -
   * - shift, fast
     - +25.962 / +0.014
     - +6.095 / +0.061
     - +5.848 / +0.166
     -

The project's checks
--------------------

``scripts/run_checks.sh build/flow/final.odb`` ran after the sign-off command and passed
all seven checks, from 09:41 to about 10:01::

  PASS clock_insertion: slow insertion 3.243 skew 0.588 capture 0.242 launch 0.163 groups 0.131;
       fast insertion 1.434 skew 0.275 capture 0.095 launch 0.083 groups 0.065
  PASS skew_table: ADC lane spread slow rise 0.223; fast rise 0.074; slow fall 0.078;
       fast fall 0.038; slow dac_d -0.539 to -0.189; fast dac_d -0.493 to 0.190
  PASS utilization: 50.0% (cells 665794 um2, macros 641977 um2, core 2617795 um2), limit 52%
  PASS four_state: samples 13610, unknown: dac_d 0, dac_clk 0, spi_miso 0, scan_out 0
  PASS scan_shift: chains of 1778, 1778, 1778, 322, 145 registers each shift through in
       exactly their length
  PASS check_views: outline 2298.000 x 2298.000 um in LEF and GDS, 51 LEF pins in the GDS,
       47 in the netlist, Liberty slow, typ, fast loaded
  PASS fanout_trees: final (slow)

The timing checks now scale the extracted resistance and capacitance by 1.11 at slow and
0.89 at fast, as sign-off does, so the slow figures read higher than route-4's at nominal
RC (core_clk skew 0.588 ns against 0.531, insertion 3.243 ns against 3.136). The core_clk
skew is 12 ps inside its 0.6 ns limit at slow. The datapath reset tree has 5 levels and
2.462 ns of insertion for 3,541 sinks, and scan_en 9 levels and 5.679 ns.

Causes
------

The slew item of signoff-4 is closed by the eco rounds' 10% slew margin. The capacitance
item that replaced it has the same cause: each eco round routes every signal net again
after its repair, and ``sine_write_data[26]``, about 750 um from one ``sg13g2_buf_1`` to both
lanes, grew past the 10% margin in the last routing (:doc:`route_5`). The DAC window is
the structure of DR3 after three attempts (:doc:`dac_window`).

Not run
-------

The RTL comparison is not a full proof (398 points on random cycles). The scan chains
were checked by the project's ``scan_shift.sh``, not by ``signoff``, which does not trace
them. The hand-off views were built by the release build before the run and checked by
``check_views.py`` in the project's checks.
