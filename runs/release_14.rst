Release run of release 1.4 (route-16, clip-16, trig-16)
=======================================================

Release 1.4 puts spare cells into the base (*Ramie plan*, Spare cells), makes ECO 1 on it as
before and makes ECO 2, CONTROL.TRIG_FALLING, in metal alone on ECO 1's final database
(:doc:`eco_trig`). Its release run did not release: the base and ECO 1 give SIGNOFF OPEN
with only the DAC window open, but the project's core_clk skew check fails on the base at
0.626 ns against 0.6 ns, and ECO 2's build of the run missed core_clk setup in
``chirp_ctl``. Later ECO 2 builds in the same folder meet it on part of the sign-off run.

How the run was made
--------------------

The first run on a clean clone of c0534ae was stopped after 12 minutes, after a sign-off
run on this session's first base with spares (route-15) had found a clock tree buffer at 9
loads (``flow/lib/clock.tcl`` now hangs an SRAM clock buffer on the net above a leaf only
where that net has a load to spare). The release run proper is ``make -j3 THREADS=7 signoff
SIGNOFF_ARGS=--record`` on a clean clone of 04302fc with an empty build folder, from 04:48.
It built route-16 and clip-16 and signed off the base (signoff-16). ECO 2's stage of that
commit stopped (a used spare was still dont_touch, ODB-0370), and make then started no
new job, so ``make signoff-clip SIGNOFF_ARGS=--record`` ran ECO 1's sign-off
(signoff-clip-16) in the same folder. ECO 2 was made again there at 86a3ad0 with ``make
-j2 THREADS=7 signoff-trig doc/skew_table.rst runs/ramie_chip.png SIGNOFF_ARGS=--record``
(trig-16, signoff-trig-16). The commits after 04302fc change only ECO 2's scripts, the
pending list and documents, so the base and ECO 1 stages were not rebuilt. This is
therefore not the one ``make signoff`` from a clean checkout that a release needs.

Stage times of route-16 (``build/flow/logs/times.txt``, 7 threads on a machine that ran
a second build and sign-off runs beside it): synth 24 s, global_place 117 s, place 150 s,
cts 220 s, grt 129 s, route 899 s, dac_port 652 s, eco_1 1,105 s, eco_2 1,255 s, fill 80 s.

Verdicts
--------

::

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL ramie-trig (not signed off): 27 passed; failed: electrical; open: frozen, slack; not applicable: rebuilt, levels, faults, record

Slack is open only at the four DAC window items of ``signoff/pending`` on ramie and
ramie-clip. ramie-clip passes frozen (5 of 5) and its goals (11 of 11: 13 cells added, none
moved or removed, 57 nets rerouted). ramie-trig (trig-16) failed fanout at one buffer and
core_clk setup at -1.214 ns, and its frozen layers items are open at one net. The later
ECO 2 builds trig-16c to trig-16e in the same folder close both misses (:doc:`eco_trig`).
The full sign-off run on trig-16c ended::

    SIGNOFF FAIL ramie-trig (not signed off): 27 passed; failed: goals; open: frozen, slack; not applicable: rebuilt, levels, faults, record

with slack open only at the DAC window, frozen open at two nets' Metal5 and Via4, and the
goals failed at ``cells_removed`` 1, a spare tie cell left open. trig-16e mends both and
reads 0 removed with frozen open at the one listed net, on part of the sign-off run
(:doc:`eco_trig`).

Slack by clock, mode and corner
-------------------------------

Worst slack in ns from each sign-off run's path reports, setup / hold. DAC pins are the
dac_clk group.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - signoff-16 (route-16)
     - signoff-clip-16
     - signoff-trig-c (trig-16c)
   * - func, slow
     - core_clk
     - +0.232 / +0.186
     - +0.232 / +0.185
     - +0.232 / +0.185
   * - func, slow
     - adc_clk
     - +1.657 / +0.256
     - +1.657 / +0.254
     - +1.657 / +0.254
   * - func, slow
     - spi_sck
     - +5.882 / +0.448
     - +5.882 / +0.448
     - +5.882 / +0.448
   * - func, slow
     - dac_clk
     - -0.114 / -0.095
     - -0.114 / -0.097
     - -0.114 / -0.097
   * - func, typical
     - core_clk
     - +3.188 / +0.102
     - +3.188 / +0.102
     - +3.188 / +0.102
   * - func, typical
     - adc_clk
     - +1.713 / +0.148
     - +1.713 / +0.147
     - +1.713 / +0.147
   * - func, typical
     - spi_sck
     - +9.173 / +0.263
     - +9.173 / +0.263
     - +9.173 / +0.263
   * - func, typical
     - dac_clk
     - -0.173 / +0.106
     - -0.172 / +0.106
     - -0.172 / +0.106
   * - func, fast
     - core_clk
     - +4.954 / +0.051
     - +4.954 / +0.051
     - +4.954 / +0.051
   * - func, fast
     - adc_clk
     - +1.766 / +0.069
     - +1.766 / +0.069
     - +1.766 / +0.069
   * - func, fast
     - spi_sck
     - +10.903 / +0.150
     - +10.903 / +0.150
     - +10.903 / +0.150
   * - func, fast
     - dac_clk
     - -0.167 / +0.261
     - -0.167 / +0.261
     - -0.167 / +0.261
   * - shift, slow
     - core_clk / adc_clk / spi_sck
     - +21.285 / +0.186, +1.812 / +0.256, +0.882 / +0.448
     - +21.284 / +0.185, +1.812 / +0.254, +0.882 / +0.448
     - +21.282 / +0.185, +1.812 / +0.254, +0.882 / +0.448
   * - shift, typical
     - core_clk / adc_clk / spi_sck
     - +24.532 / +0.102, +4.622 / +0.148, +4.173 / +0.263
     - +24.531 / +0.102, +4.622 / +0.147, +4.173 / +0.263
     - +24.530 / +0.102, +4.622 / +0.147, +4.173 / +0.263
   * - shift, fast
     - core_clk / adc_clk / spi_sck
     - +26.182 / +0.051, +6.044 / +0.069, +5.903 / +0.150
     - +26.180 / +0.051, +6.044 / +0.069, +5.903 / +0.150
     - +26.180 / +0.051, +6.044 / +0.069, +5.903 / +0.150

signoff-trig-16 matches signoff-trig-c but for core_clk setup at slow, -1.214 ns at two
endpoints, the worst ``chirp_ctl/pass_start``. adc_clk hold at fast is +0.069 ns
on all three, against +0.049 ns in release 1.3. Its path is the same chain 3 scan link
from ``u_in_fifo/memory[8]`` into ``memory[43]`` across the root split of the adc_clk tree
(``runs/adc_hold.rst``). What set the larger margin was not analysed beyond that: the
upper adc_clk nets are rerouted in every build, and their coupling moves the launch clock
by tens of ps.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - goal
     - route-16
     - clip-16
     - trig-16
     - release 1.3 (route-14, clip-14)
   * - ``power_mw``
     - 24.5
     - 24.233
     - 24.251
     - 24.259
     - 23.584, 23.602
   * - ``cell_area_um2``
     - 801,000
     - 796,685
     - 796,908
     - 796,908
     - 788,103, 788,337

The base rises by 8,582 um2 and 0.649 mW against route-14: 6,539 um2 of spares and their
ties, the spare registers' 0.178 mW with their leaves, and the eco rounds' repair to the
larger setup margin of 0.25 ns.

The project's checks
--------------------

``scripts/run_checks.sh`` on each final database: 6 of 7 on route-16, clip-16 and trig-16.
The clock insertion check fails on all three::

    slow   core_clk registers (5368), earliest    2.518   u_core/u_regs/reflector[5].u_range/data_out[17]$_DFF_PN0_/CLK
    slow   core_clk registers, latest             3.144   u_core/lane_slot[1].u_lane/line_data[8]$_DFF_PN0_/CLK
    slow   core_clk insertion, pad p2c to any sink 3.144  3.5  ok
    slow   core_clk skew over the registers       0.626   0.6  FAIL

The latest registers are lane 1's delay-line read registers. Their clock gate copy
(``lane_slot[1].u_lane/u_lane_gate/u_cell_clone_9``) serves a group that reaches from the
channel south of the delay line SRAM (y = 556 um) to its north side (y = 1,021 um), so the
gate's output, an ``sg13g2_slgcp_1``, drives about 0.19 pF around the SRAM (1.0 ns at slow
on the routed database before the eco rounds, the same in release 1.3's route-14). This
session's first base with spares, route-15, read 0.464 ns on its final database. Its only
differing input is the tree stage's rule for SRAM clock buffers, which moved one buffer to
another net, so the skew of this tree moved by 0.16 ns between two builds that differ
that little. The
grouping of the gate copies, which takes no account of the SRAMs, is the cause to take up.
The other six pass: insertion 3.144 ns at slow and 1.368 ns at fast, ADC capture 0.351 ns
and DAC launch 0.091 ns at slow, ADC lane spread 0.350 ns, utilization 50.0% at scan
insertion, no unknown control output, scan shift through chains of 1790, 1789, 1789, 322
and 145 registers on route-16 (1791 in chain 2 with ECO 1's two registers), the views, and
the reset and test trees.

Repeatability
-------------

A second build of the same inputs ran in the work tree's build folder: its stages from
synthesis to scan were built at 03:31 from an empty folder, and every later stage of the
base, ECO 1 and ECO 2 again from 04:50 with the scripts of 04302fc (ECO 2 with those of
86a3ad0), all at 7 threads. ``make compare-release`` compared it with the release run's
folder, stage by stage, as DEF and database order::

    14 stages compared, 0 differ or failed (.../main_build/flow against .../r5/main/build/flow)
    2 stages compared, 0 differ or failed (.../main_build/clip against .../r5/main/build/clip)
    2 stages compared, 0 differ or failed (.../main_build/trig against .../r5/main/build/trig)

Every stage database of the base (floorplan to final), of ECO 1 (``clip_route``, ``final``)
and of ECO 2 (``edited``, ``final``) is the same in both builds. The GDS files were not
compared, since they carry the time at which they were written.
