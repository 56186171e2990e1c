Ramie integration notes
=======================

Ramie is a radar target emulator on IHP SG13G2, delivered as a complete die with its own
pad ring and seal ring, 2,298 um square. It keeps the board and pinout of the part it
replaces: ADC on the west side, DAC on the east, control on the north and test on the
south. Its function, pins, registers and timing at the pins are specified in *Ramie
interface*, and its structure, floorplan and clocking in *Ramie plan*. This note gives what
the board and the system around the chip must provide, and what was measured at the
converter ports and in simulation. The measured figures are from release 1.5's release
run: the base route-20, ECO 1 on it (clip-20) and ECO 2 on ECO 1 (trig-20b), with their
sign-off runs signoff-20, signoff-clip-20 and signoff-trig-20b, recorded in
``runs/release_15.rst``. Release 1.2 added
STATUS.OUTPUT_CLIPPED (*Ramie interface*, Output) by an ECO that leaves the pins, the pad
ring, the placement of every base cell and the port timing as they are; release 1.3
rebuilds the base at lower power and makes the same ECO on it. Release 1.4 adds spare cells to the base and CONTROL.TRIG_FALLING
(*Ramie interface*, Trigger and swap) by a second ECO in metal alone on ECO 1's database
(``runs/eco_trig.rst``). The product is ECO 2's final database, ``build/trig/final.odb``
(trig-20b in release 1.5), and its views are written by ``make trig-views``.

Pad ring and pinout
-------------------

All signal pins are 3.3 V pads of the kit's IO library, one pin per pad, with no
bidirectional pin. Each side has 19 pad slots, and the order within each side is given in
*Ramie plan* (Floorplan).

====== ====================================================== ==============================
side   pins                                                   pad cells
====== ====================================================== ==============================
west   adc_clk, adc_d[11:0]                                   input
east   dac_clk, dac_d[13:0]                                   30 mA output
north  spi_sck, spi_cs_n, spi_mosi, chirp_trig, rst_n         input
north  spi_miso                                               16 mA output
south  core_clk, test_mode, scan_en, scan_in[4:0]             input
south  scan_out[4:0]                                          16 mA output
====== ====================================================== ==============================

core_clk is the first pad from the southwest corner. adc_clk sits in the middle of the
adc_d pads, and dac_clk in the middle of the dac_d pads.

The timing of the chip assumes 8 pF on every output pin and inputs driven as by a mid-size
buffer (``sg13g2_buf_4``). The 8 pF load is above the output pads' Liberty limit at the slow
corner but inside their delay tables. spi_miso is driven at all times, so Ramie cannot
share a MISO line with another SPI slave unless the board adds a buffer with an enable.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - supply
     - nominal
     - range
     - pads
   * - VDD, VSS
     - 1.20 V
     - 1.08 to 1.32 V
     - seven pairs, two each on the west, north and south sides and one on the east side
   * - IOVDD, IOVSS
     - 3.3 V
     - 3.0 to 3.6 V
     - four pairs, one on each side

The timing corners are 1.08 V at 125 C (slow) and 1.32 V at -40 C (fast), with the IO
supply at 3.0 V and 3.6 V. Power is estimated at the typical corner (1.20 V, 25 C). The
specification limits the static drop to 3% on each rail, counted from the supply pads
inward. Package and board drop come on top of it and must be budgeted by the integrator.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - clock
     - direction
     - frequency
     - relationship
   * - core_clk
     - in
     - 120 MHz
     - from the bench reference
   * - adc_clk
     - in
     - 40 MHz
     - from the ADC, frequency-locked to core_clk at a ratio of three with any phase, both
       edges used, 50% duty cycle assumed
   * - dac_clk
     - out
     - 40 MHz
     - adc_clk inverted, forwarded with the DAC data
   * - spi_sck
     - in
     - up to 20 MHz
     - from the host, low between frames

core_clk and adc_clk must come from one reference, so that their ratio is exactly three.
Their phase is free and is absorbed by the two asynchronous FIFOs, each of which starts at
a fixed fill after reset and keeps the latency constant from then on. A ratio that drifts,
or an adc_clk that stops or runs fast, makes a FIFO underflow or overflow. The chip then
sets the matching STATUS bit, restarts that FIFO and sends zeros until it has started
again. After a stopped adc_clk the latency can differ from that of a fresh start by several
sample periods (*Ramie interface*, FIFO errors), and writing CONTROL with ADC_RESET and
DAC_RESET set and then clear brings the fresh-start latency back.

dac_clk keeps running through every reset except rst_n, and carries zero words while the
DAC side has no data. A DAC that needs a clock at power-up gets it as soon as adc_clk runs
and rst_n is released.

In scan test every clock pin is driven at 25 MHz.

Reset
-----

rst_n is asynchronous and active low. It acts at once when it falls and is released in
each clock domain by two registers of that domain's clock, so core_clk and adc_clk must run
when rst_n rises. The SPI logic has no clock between frames and takes rst_n directly, and
rst_n must therefore be high for at least one SPI period (50 ns) before spi_cs_n falls.
test_mode and scan_en must be held low in operation.

After reset the registers hold the values in *Ramie interface* (Register map). RUN is 0,
every reflector contributes 0, and the DAC port sends zero words once its FIFO has
started. The soft resets in CONTROL reset one domain each and are not used in bring-up.

Bring-up
--------

A host brings the chip up over SPI in this order:

#. With core_clk and adc_clk running and test_mode and scan_en low, release rst_n and
   wait at least 50 ns before the first frame.
#. Read ID (0x0000). It returns 0x5254 in bits [31:16] and LANES in bits [7:0], and the
   STATUS byte of the frame has READY set.
#. With RUN still 0, load the sine table of every lane, 512 words from
   0x1000 + 0x200 * L, in one burst per lane. A burst of 512 words takes about 0.82 ms at
   20 MHz.
#. Load the RCS maps in use, 256 words per map from 0x2000 + 256 * m. The RCS banks are
   open because no pass runs while RUN is 0.
#. Write OUTPUT_SHIFT and BEAT_SLOPE, then the registers of each reflector (CONFIG with
   ENABLE and MAP, RANGE, AZ, EL and their steps, DOPPLER, GAIN, PHASE and PHASE_STEP).
#. Clear STATUS and REFLECTOR_FLAGS by writing ones.
#. Set RUN in CONTROL. A first pass runs at once and fills the shadow sets. It takes at
   most 64 core cycles (533 ns), less than one SPI frame, and a trigger before it ends
   is counted as an overrun.
#. Read STATUS and check that ADC_FIFO_RUNNING and DAC_FIFO_RUNNING are set and
   PASS_BUSY is clear.
#. Raise chirp_trig. At the next sample boundary every reflector switches to its first
   chirp's parameters, CHIRP_COUNT counts the swap, and the pass for the following chirp
   runs.

While running, STATUS, OVERRUN_COUNT, REFLECTOR_FLAGS and UPDATE_CYCLES report the chip's
health. From release 1.2, STATUS.OUTPUT_CLIPPED is set when a DAC word was clamped to 14
bits, so a host can raise OUTPUT_SHIFT until the bit stays clear after a write of 1. A sine table can be reloaded only with RUN at 0. An RCS word can be written between
passes, and a write that meets a pass is dropped and flagged as refused. Reflector
registers can be written at any time, and a write that arrives during a pass takes effect
when the pass ends.

Converter port timing
---------------------

The ADC port is captured on both adc_clk edges, and the DAC port is launched on both edges
of adc_clk and sent with dac_clk, which is adc_clk inverted. The delays of every lane at
the slow and fast corners are given in *Ramie skew table*, written from trig-20b of release
1.5. The figures below are from that table, the project's clock check and, for the DAC
window, sign-off's port budget (signoff-trig-20b; signoff-20 on the base reads within
0.011 ns).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - item
     - slow (ns)
     - fast (ns)
     - limit
   * - ADC lane offset spread, rising edge
     - 0.314
     - 0.120
     - 0.4 ns
   * - ADC lane offset spread, falling edge
     - 0.090
     - 0.052
     - 0.4 ns
   * - adc_clk skew, 24 capture registers
     - 0.318
     - 0.121
     - 0.5 ns
   * - adc_clk skew, 30 DAC launch registers
     - 0.086
     - 0.016
     - 0.5 ns
   * - DAC output setup slack (typical: -0.175)
     - -0.106
     - -0.168
     - 0
   * - DAC output hold slack
     - -0.089
     - +0.265
     - 0

The ADC port meets its targets at both corners. The DAC port misses the data sheet's
window of 1.0 ns around each dac_clk edge by up to 0.17 ns at every corner. At 8 pF the
output pads alone spread data against clock by about 1.10 ns at the slow corner, against a
window of 1.20 ns after uncertainty, and the delay on the forwarded clock centres each edge
at one corner only. A DAC that samples dac_d on both dac_clk edges must therefore allow a
window about 0.11 ns wider on each side at 1.08 V and 125 C, and about 0.17 ns at the
typical and fast corners.

Latency
-------

The latency from an ADC sample at the pins to its DAC word at the pins is measured by the
testbench at zero delay, from the adc_clk edge that captures the I half to the dac_clk edge
that sends it. Each bench run has its own adc_clk phase against core_clk and prints a
``LATENCY`` line. The figures below are from the bench runs of the whole sign-off run
signoff-6, whose nine ``LATENCY`` lines equal those of signoff-5, and the row of
``test=interpolation`` from run bench-interpolation (``runs/interpolation.rst``), whose
other nine lines give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 26 16 18 20 20

   * - bench run
     - adc_clk ahead of slot 0 (ns)
     - latency at first start (periods, ns)
     - range over FIFO starts (periods)
     - spread over chirps
   * - ``test=workload``
     - 15.415
     - 11.5, 287.5
     - 11.5 (1 start)
     - 0 over 17 chirps
   * - ``test=moving``
     - 5.981
     - 13.5, 337.5
     - 13.5 (1 start)
     - 0 over 13 chirps
   * - ``test=interpolation``
     - 10.435
     - 11.5, 287.5
     - 11.5 (1 start)
     - 0 over 9 chirps
   * - ``test=dr1_taps``
     - 21.245
     - 12.5, 312.5
     - 12.5 (1 start)
     - 0 over 4 chirps
   * - ``test=dr2_tables``
     - 11.811
     - 11.5, 287.5
     - 11.5 (1 start)
     - 0 over 103 chirps
   * - ``test=dr8_trigger_step``
     - 2.377
     - 12.5, 312.5
     - 12.5 (1 start)
     - 0 over 31 chirps
   * - ``test=pass_writes``
     - 17.642
     - 12.5, 312.5
     - 12.5 (1 start)
     - 0 over 147 chirps
   * - ``test=access_rules``
     - 8.208
     - 12.5, 312.5
     - 12.5 (1 start)
     - 0 over 102 chirps
   * - ``test=fifo_errors``
     - 23.473
     - 12.5, 312.5
     - 11.5 to 12.5 (3 starts)
     - 0 over 11 chirps
   * - ``test=resets``
     - 14.038
     - 11.5, 287.5
     - 11.5 to 12.5 (5 starts)
     - 0 over 14 chirps

The latency is 11.5 to 13.5 sample periods against the specification's limit of 16, and it
does not change from chirp to chirp while the FIFOs run. It changes only when a FIFO starts
again, after a reset, an adc_clk that stopped or ran fast, or a FIFO error. In
``test=moving`` the tables are loaded with adc_clk held, and the FIFOs start when it runs
again, at 13.5 periods.

Test pins
---------

test_mode, scan_en, scan_in[4:0] and scan_out[4:0] are on the south side. With test_mode
at 1 the reset synchronizers are bypassed, so rst_n resets every register directly, and
the SPI clear is held inactive. scan_en at 1 shifts the five chains: chains 0 to 2 on
core_clk, chain 3 on adc_clk and chain 4 on spi_sck. Each chain's input and output are
timed against its own clock at 25 MHz. The board ties test_mode and scan_en low when the
chip is not under test.

Hand-off views
--------------

The hand-off views are built from a clean checkout by ``make views``, which writes them to
``views/`` in the build folder from the final database and GDS. Release 1.2 hands over the
views of its ECO database, which ``make clip-views`` writes to ``build/clip/views`` in the
same way, and release 1.4 those of ECO 2's database, which ``make trig-views`` writes to
``build/trig/views``. None of them is committed.
The layout views come from one OpenROAD session, and each timing corner has a session of
its own, so that no view mixes corners.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - view
     - file
     - content
   * - GDS
     - ``ramie_chip.gds``
     - the full die with pad ring, bond pads, the kit's seal ring and fill, streamed from the
       final DEF with the kit's cell, pad and SRAM layouts (``flow/stream.py``), sealed by the
       kit's ``sealring.py`` and filled by ``flow/fill.py``
   * - LEF
     - ``ramie_chip.lef``
     - abstract of the die: outline, the signal pins on Metal5 and the supply pins VDD, VSS,
       IOVDD and IOVSS on TopMetal2, each on its bond pad, and obstructions
   * - Liberty
     - ``ramie_chip_slow.lib``, ``ramie_chip_typ.lib``, ``ramie_chip_fast.lib``
     - timing model of the chip in the functional mode at slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C), from that corner's SPEF and
       ``constraints/ramie_func.sdc`` with test_mode and scan_en at 0, without the dac_clk
       definition and without the input driving cell, since a board run sets its own
       drivers (the views of release 1.1 kept the driving cell, which added up to 0.36 ns
       to each arc from an input at slow)
   * - netlist
     - ``ramie_chip.v``
     - final gate-level Verilog with the pad ring and scan chains, without filler cells,
       antenna diodes and supply ports
   * - SPEF
     - ``ramie_chip_slow.spef``, ``ramie_chip_typ.spef``, ``ramie_chip_fast.spef``
     - parasitics extracted from the final layout with the platform's rules, capacitance
       scaled by 1.12 at slow and 0.88 at fast at nominal resistance, as in the sign-off
       extraction (release 1.3 and earlier scaled resistance and capacitance by 1.11 and
       0.89)
   * - SDC
     - ``ramie_func.sdc``, ``ramie_shift.sdc``, ``ramie_common.sdc``
     - the constraints of both modes, each mode file reading the common one

The skew of every converter lane and of both converter clocks at the slow and fast corners
is given in *Ramie skew table*. The Liberty model gives every DAC output, dac_clk included,
a clock-to-output arc from each edge of adc_clk. A timing model cannot hold a generated
clock, so it is written with the dac_clk definition removed, and dac_clk is timed like the
data. A board run defines dac_clk again on the chip's dac_clk pin, as
``ramie_common.sdc`` does on the port, and takes its latency through these arcs. Each arc
folds the adc_clk tree, the launch registers and the pad into one delay that depends on the
load, so a board run cannot remove the common clock path, and with 5% derating it reads
the DAC window more pessimistically than sign-off (-0.258 and -0.260 ns of setup and hold at
slow, against -0.105 and -0.113 ns, for the views of route-8). The DAC port is therefore
specified by the skew table and by the port budget that sign-off times. The views of
release 1.1 gave the dac_clk pin arcs from dac_clk itself, which OpenSTA disables as a loop
(warning 1212).

``scripts/check_views.py`` runs with the project's checks (``scripts/run_checks.sh``). It
fails unless every view is present, the LEF outline equals the bounding box of the GDS top
cell, every LEF pin rectangle holds a label and a pin shape of that pin in the GDS top cell,
the GDS holds its seal ring and fill, the netlist's ports are exactly the LEF's signal pins
with the same directions, and each Liberty file loads in OpenSTA with exactly the LEF's
pins. Each Liberty file must load without any warning, every DAC output must have an arc
from adc_clk that OpenSTA keeps in use, and every dac_d pin must be timed against dac_clk
in setup and hold when the view is read under a one-instance top with
``ramie_func.sdc``. The supply pins are compared with the GDS and the Liberty only, because
the netlist has no supply ports. The check reads only the headers of the SPEF files and does not
compare the SDC files with the design.

The SRAMs have the kit's Liberty views at all three corners, so no timing figure rests on a
typical-only SRAM model. The fast SRAM view is characterized at -55 C, against -40 C for
the cells and pads. Power and static IR drop are computed at the typical corner only, with
the SRAMs' power from their typical Liberty views and the drop taken up to their supply
pins, since their LEF views are abstracts without an internal grid. Both figures are
therefore estimates. DRC and LVS treat the SRAMs, pads and bond pads as the kit's black
boxes.

Sign-off status
---------------

Release 1.2 added STATUS.OUTPUT_CLIPPED by a functional ECO on the base database, signed
off as the configuration ``ramie-clip``; release 1.3 rebuilt the base at lower power and
made the same ECO on it. Release 1.4 adds spare cells to the base and makes
CONTROL.TRIG_FALLING in metal alone on ECO 1's final database, signed off as
``ramie-trig``.

The chip is not signed off. In release 1.5, signoff-20 (``ramie``), signoff-clip-20
(``ramie-clip``) and signoff-trig-20b (``ramie-trig``) passed every check of
the sign-off command except slack, whose only open items are the DAC window, listed in
``signoff/pending``. ramie-clip and ramie-trig also passed frozen and their goals:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - check
     - open item
     - cause
   * - slack
     - DAC output setup -0.116 ns and hold -0.078 ns at slow, setup -0.181 ns at typical
       and -0.171 ns at fast (signoff-20; signoff-clip-20 and signoff-trig-20b: -0.106,
       -0.089, -0.175 and -0.168 ns)
     - pad variation and rise-fall difference (1.10 of 1.20 ns at slow); three attempts
       recorded in ``runs/dac_window.rst``

Everything else is met: setup and hold inside the core in both modes at every corner, the
ADC port, clock insertion and skew, slew, capacitance and fanout, DRC with fill, LVS,
antennas, static IR drop, power and cell area against release 1.3's goals on all three, the bench with
its latency, throughput and update figures, equivalence and gate-level simulation. Release
1.0 (signoff-5) also left one buffer output at 301.2 fF against the 300 fF limit, which
release 1.1 closed. The README lists each target with its measured figure.

Nine-reflector derivative
-------------------------

``ramie9`` serves nine reflectors (*Ramie interface*, Three lanes) on a die of its own,
2,562 um square with its seal ring (core 1,879.20 x 1,882.44 um from 341.28, 340.20 um).
Its pins, their order on each side, the pad cells, supplies, clocks, reset, bring-up and
port timing are those above. Only the pad positions change, since the 19 slots of each
side stand 100 um apart (86 um on the base's die). The bond pad centres, in um from the
die's southwest corner, are:

====== ============================================== ==============================
side   first and last signal pin                      centre
====== ============================================== ==============================
south  core_clk, scan_out[4]                          x = 381, 2,181; y = 105
west   adc_d[0], adc_clk, adc_d[11]                   x = 105; y = 581, 1,181, 1,781
east   dac_d[0], dac_clk, dac_d[13]                   x = 2,457; y = 581, 1,281, 1,981
north  spi_sck, rst_n                                 x = 581, 1,081; y = 2,457
====== ============================================== ==============================

Slot *n* of a side (from 1, west to east on south and north, south to north on west and
east) is centred 281 + 100\ *n* um from the corner along its edge. The views are written by
``make ramie9-views`` into ``build/ramie9/flow/views`` in the layout of the base's views,
and the sign-off configuration is ``signoff/ramie9.toml``. The derivative is not signed
off: in release 1.5 (ramie9-21) core_clk setup misses at slow by 0.167 ns inside one
lane's multiplier, besides the DAC window (README, Releases). Its converter ports were
measured on ramie9-21 (``doc/skew_table_ramie9.rst``): ADC lane offsets spread 0.148 ns
(rise) and 0.072 ns (fall) at slow, and the DAC window reads -0.153 ns setup and -0.061 ns
hold at slow, -0.194 ns setup at typical and -0.177 ns at fast.

Known limits
------------

The DAC output window is missed at every corner, as given above. A DAC whose setup and
hold fit the measured window can be used as it is.

The latency is fixed from one start of the FIFOs to the next. A reset may move it by one
sample period, and a stopped adc_clk by more (*Ramie interface*, FIFO errors), so a
system that calibrates the emulated range must measure the latency again after either, or
restore the fresh-start latency by ADC_RESET and DAC_RESET after a stop. The start of a
chirp follows chirp_trig with a step of one core_clk cycle (8.3 ns), the sampling step of
the trigger.