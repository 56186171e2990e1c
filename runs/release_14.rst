Release run of release 1.4 (route-18, clip-18, trig-18)
=======================================================

Release 1.4 puts spare cells into the base (*Ramie plan*, Spare cells), makes ECO 1 on it as
before and makes ECO 2, CONTROL.TRIG_FALLING, in metal alone on ECO 1's final database
(:doc:`eco_trig`). Its release run gives SIGNOFF OPEN for all three configurations, with
slack open only at the DAC window rows of ``signoff/pending``, and the project's checks
pass 7 of 7 on all three final databases.

How the run was made
--------------------

The release run is ``make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record`` on a clean clone
of c52f74a with an empty build folder, from 10:22 to 12:09 (1 h 47 min). One make builds the base
(route-18), ECO 1 on its final database (clip-18) and ECO 2 on ECO 1's final database
(trig-18), and runs the sign-off command and the project's checks (``scripts/run_checks.sh``)
on each: signoff-18 for ``ramie``, signoff-clip-18 for ``ramie-clip`` and signoff-trig-18
for ``ramie-trig``. With ``-j3`` each sign-off runs while the next ECO is built, and ``-k``
lets make go on after a sign-off run that ends open.

Two runs came before it. The first release run, of 04302fc (route-16, clip-16, trig-16),
failed the project's core_clk skew check at 0.626 ns on the base, because one clock gate
copy of lane 1 served registers on both sides of the delay line SRAM. From 4b68155 the
tree stage groups each gate's registers by side of every SRAM and within 400 um (*Ramie
plan*, Clock trees). The whole build and sign-off of that commit, route-17, clip-17 and trig-17 on a clean
clone of 4b68155, passed every check of the three configurations but one: ramie-trig's
frozen check failed only because the two pending rows of the held layers were no longer
needed (``nothing fails under the pending row ... remove the row``). c52f74a removes those
rows and the row of the skew check and changes no input of the build, so the release run
builds the same databases as route-17.

Stage times of route-18 (``build/flow/logs/times.txt``, 7 threads, beside a second build
at 7 threads for part of the time): synth 24 s, global_place 97 s, place 125 s, cts 183 s, grt 112 s, route 868 s, dac_port 575 s, eco_1 703 s, eco_2 681 s, fill 62 s.

Verdicts
--------

::

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-trig (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Slack is open only at the four DAC window items of ``signoff/pending`` on each
configuration. ramie-clip passes frozen and its goals (13 cells added, none moved or
removed, 58 nets rerouted). ramie-trig passes frozen, 12 of 12 (ports, pins, pin order, outline,
base layers, placement and the layers Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2) and its goals: no cell added, moved or removed, and 122 nets rerouted against the
goal of 150. DRC, LVS, the bench, gate-level simulation, equivalence, coverage and the
mutants check pass on all three.

Slack by clock, mode and corner
-------------------------------

Worst slack in ns from each sign-off run's path reports, setup / hold. DAC pins are the
dac_clk group.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - signoff-18 (route-18)
     - signoff-clip-18 (clip-18)
     - signoff-trig-18 (trig-18)
   * - func, slow
     - core_clk
     - +0.261 / +0.189
     - +0.261 / +0.186
     - +0.261 / +0.189
   * - func, slow
     - adc_clk
     - +1.637 / +0.248
     - +1.638 / +0.248
     - +1.635 / +0.248
   * - func, slow
     - spi_sck
     - +5.919 / +0.452
     - +5.919 / +0.452
     - +5.919 / +0.452
   * - func, slow
     - dac_clk
     - -0.114 / -0.086
     - -0.106 / -0.094
     - -0.106 / -0.094
   * - func, typical
     - core_clk
     - +3.268 / +0.117
     - +3.268 / +0.117
     - +3.268 / +0.117
   * - func, typical
     - adc_clk
     - +1.698 / +0.140
     - +1.698 / +0.140
     - +1.697 / +0.139
   * - func, typical
     - spi_sck
     - +9.193 / +0.263
     - +9.193 / +0.263
     - +9.193 / +0.263
   * - func, typical
     - dac_clk
     - -0.181 / +0.112
     - -0.176 / +0.113
     - -0.176 / +0.113
   * - func, fast
     - core_clk
     - +4.953 / +0.052
     - +4.953 / +0.052
     - +4.952 / +0.051
   * - func, fast
     - adc_clk
     - +1.754 / +0.070
     - +1.754 / +0.070
     - +1.754 / +0.070
   * - func, fast
     - spi_sck
     - +10.911 / +0.151
     - +10.911 / +0.150
     - +10.911 / +0.150
   * - func, fast
     - dac_clk
     - -0.171 / +0.265
     - -0.169 / +0.265
     - -0.169 / +0.265
   * - shift, slow
     - core_clk / adc_clk / spi_sck
     - +21.307 / +0.192, +1.862 / +0.248, +0.919 / +0.452
     - +21.301 / +0.186, +1.862 / +0.248, +0.919 / +0.452
     - +21.300 / +0.189, +1.865 / +0.248, +0.919 / +0.452
   * - shift, typical
     - core_clk / adc_clk / spi_sck
     - +24.546 / +0.117, +4.653 / +0.140, +4.193 / +0.263
     - +24.542 / +0.117, +4.653 / +0.140, +4.193 / +0.263
     - +24.542 / +0.116, +4.654 / +0.139, +4.193 / +0.263
   * - shift, fast
     - core_clk / adc_clk / spi_sck
     - +26.171 / +0.052, +6.062 / +0.070, +5.911 / +0.150
     - +26.172 / +0.052, +6.062 / +0.070, +5.911 / +0.150
     - +26.172 / +0.051, +6.063 / +0.070, +5.911 / +0.150

adc_clk hold at fast is +0.070 ns on all three, against +0.069 ns in route-16 and
+0.049 ns in release 1.3. The worst check is now the scan link from ``capture_i[8]`` into
``capture_i[9]`` of the ADC interface, whose capture clock passes three of the tree stage's
padding buffers (``runs/adc_hold.rst``).

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - goal
     - route-18
     - clip-18
     - trig-18
     - route-16, clip-16, trig-16
   * - ``power_mw``
     - 24.5
     - 24.294
     - 24.311
     - 24.319
     - 24.233, 24.251, 24.259
   * - ``cell_area_um2``
     - 801,000
     - 792,739
     - 792,962
     - 792,962
     - 796,685, 796,908, 796,908

Against route-16 the base has 13 more clock gate copies, 3,946 um2 less cell area and
0.061 mW more power. The area was already 4,433 um2 lower at the end of the tree stage
(``report_design_area`` in ``cts.log``), which builds the trees and repairs setup after
them; which of the two made the difference was not analysed.

The project's checks
--------------------

``scripts/run_checks.sh`` on each final database passes 7 of 7 on route-18, clip-18 and
trig-18::

    PASS clock_insertion: slow insertion 2.949 skew 0.470 capture 0.318 launch 0.098 groups 0.104; fast insertion 1.335 skew 0.245 capture 0.115 launch 0.023 groups 0.044
    PASS scan_shift: chains of 1790, 1789, 1789, 322, 145 registers each shift through in exactly their length
    PASS clock_insertion: slow insertion 2.949 skew 0.469 capture 0.318 launch 0.098 groups 0.104; fast insertion 1.334 skew 0.244 capture 0.115 launch 0.023 groups 0.044
    PASS scan_shift: chains of 1790, 1789, 1791, 322, 145 registers each shift through in exactly their length

(route-18, then clip-18; trig-18 reads as clip-18). The other five checks pass on all
three: the skew table, utilization 50.0% at scan insertion, no unknown control output in
13,610 samples, the views, and the reset and test trees

Insertion is 2.949 ns at slow and 1.335 ns at fast, and core_clk skew 0.470 ns at slow
(0.469 ns with either ECO) and 0.245 ns at fast, against 0.626 ns at slow in route-16.
The scan chains hold 1790, 1789, 1789, 322 and 145 registers on the base, 1791 in chain 2
with ECO 1's two registers, and the same with ECO 2, whose register is a spare that is
already in chain 1.

Repeatability
-------------

route-17 (the first build of 4b68155) and repeat-17 (a second clean clone of the same
commit, built with ``make THREADS=7 trig`` beside it) were compared with ``make
compare-release``, stage by stage, as DEF and database order::

    14 stages compared, 0 differ or failed (.../r6/main/build/flow against .../r7/main/build/flow)
    2 stages compared, 0 differ or failed (.../r6/main/build/clip against .../r7/main/build/clip)
    2 stages compared, 0 differ or failed (.../r6/main/build/trig against .../r7/main/build/trig)

The release run's folder was then compared with repeat-17 in the same way::

    14 stages compared, 0 differ or failed (.../r8/main/build/flow against .../r7/main/build/flow)
    2 stages compared, 0 differ or failed (.../r8/main/build/clip against .../r7/main/build/clip)
    2 stages compared, 0 differ or failed (.../r8/main/build/trig against .../r7/main/build/trig)

route-18's sign-off figures also equal route-17's in every slack of the table above.

Every stage database of the base (floorplan to final), of ECO 1 (``clip_route``,
``final``) and of ECO 2 (``edited``, ``final``) is the same in the builds compared. The
GDS files were not compared, since they carry the time at which they were written.

Not run
-------

The bench figures come from the sign-off runs' own bench. ``make trig-views`` and the
project's checks ran on each final database, but no board-level run reads the views.
