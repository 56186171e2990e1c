Ramie plan
==========

Ramie is a radar target emulator on IHP SG13G2. The radar's front end de-ramps each chirp
to a complex IF, which Ramie samples from a 12-bit DDR ADC at 40 MSPS and keeps in a
512-sample delay line. For each reflector it reads one delayed sample, rotates it with a
numerically controlled oscillator and scales it by a gain taken from a radar cross-section
(RCS) map. The reflectors are summed, rounded to 14 bits and sent to a DDR DAC with a
forwarded clock. A chirp trigger swaps in a new parameter set and starts an update pass
that moves each reflector along its range, azimuth and elevation track. The core runs at
120 MHz, three cycles per sample, and each of its ``LANES`` lanes serves three reflectors,
one per cycle. The structure is that of the DRFM modulator in *A 500 MHz GaAs Digital RF
Memory Modulator IC* (Architecture section): capture, delay memory, Doppler modulator and
amplitude modulator. What is seen at the pins and registers is specified in *Ramie
interface* and is not repeated here.

Units and data flow
-------------------

Samples enter at the west edge and leave at the east edge. ``adc_if`` captures I and Q
beside their pads and writes each pair into ``in_fifo``. The core takes one sample per
sample period and passes it to all lanes. A lane writes the sample into its delay
line and, in each of the three cycles of the period, serves one reflector: it reads that
reflector's tap, forms the rotated and scaled product and adds it to its accumulator. The
``combiner`` adds the lanes, scales, rounds and saturates, and writes ``out_fifo``, which
``dac_if`` reads to drive the DAC port.

The control path enters at the north edge. ``spi_slave`` decodes frames, ``regs`` holds the
registers and gives access to the tables, ``chirp_ctl`` takes the trigger and swaps the
parameter sets, and ``upd_engine`` runs the pass that fills the shadow sets.

``in_fifo`` and ``out_fifo`` are two instances of one module, ``elastic_fifo``, and their
status synchronizers into core_clk sit in ``ramie_core``. The cell figures below are the
plan's estimates; the first synthesis is recorded in ``runs/lanes.rst``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - unit
     - clock
     - function
     - cells (est.)
   * - ``adc_if``
     - adc_clk, west
     - I registers on the rising edge and Q registers on the falling edge beside their
       pads, pair assembly, ``in_fifo`` write
     - 300
   * - ``in_fifo``
     - adc_clk to core_clk
     - 8-entry asynchronous FIFO with Gray pointers, read at a fixed fill
     - 500
   * - ``lane[LANES]``
     - core_clk
     - delay line, sine table, phase accumulator, coefficient, complex multiply and
       three-slot accumulator
     - 9,500 each
   * - ``combiner``
     - core_clk
     - sum of the lanes, output shift, rounding and saturation to 14-bit I and Q
     - 500
   * - ``out_fifo``
     - core_clk to adc_clk
     - 8-entry asynchronous FIFO, read at a fixed fill
     - 600
   * - ``dac_if``
     - adc_clk, east
     - DDR launch registers with an XOR per pin, forwarded clock
     - 150
   * - ``chirp_ctl``
     - core_clk
     - trigger synchronizer, slot wait, parameter swap, pass start
     - 200
   * - ``upd_engine``
     - core_clk
     - per-chirp pass over all reflectors, RCS reads, bilinear interpolation
     - 5,000
   * - ``regs``
     - core_clk
     - global and reflector registers, status, soft resets, table access
     - 3,000
   * - ``spi_slave``
     - spi_sck
     - mode 0 shifter, frame decode, handshake with ``regs``
     - 400
   * - wrappers
     - all
     - reset synchronizers, bit synchronizers, clock gates, SRAM wrappers
     - 300

The total is about 30,000 standard cells at ``LANES = 2``, pads excluded. ``LANES`` is a
parameter of ``ramie_pkg`` (1 to 3). It is set after the first synthesis to the value whose
cell count is nearest 31,000.

Sample schedule
~~~~~~~~~~~~~~~

core_clk runs at three times the adc_clk frequency, and one sample period is three core
cycles. A free-running slot counter (0, 1, 2) divides the period. In slot 0 the core pops
one sample from ``in_fifo``, once the FIFO has started, and lane *L* serves reflector
3\ *L* + *s* in slot *s*.

Each delay line is written on port A once per period, in slot 0, at address *p*. Tap *t*
reads address *p* - *t* on port B. Port B can meet port A's address only when slot 0 reads
tap 0, and that read is taken from the write data register instead of the macro. The two
ports therefore never address one word in one cycle, and all 512 taps (0 to 511) are
valid. In slots 1 and 2 a tap-0 read finds the word already written in slot 0.

Lane pipeline
~~~~~~~~~~~~~

The three reflectors of a lane share one 32-bit phase accumulator, and their phases rotate
through it in slot order. Each SRAM output is registered at the macro pins with no logic
in between, and each multiply is split over two stages.

=========== ====== =================================================================
stage       cycles work
=========== ====== =================================================================
address     1      read address *p* - tap, table address from phase bits [31:21]
memory      1      delay line port B and sine table read, registered at the pins
unfold      1      tap-0 bypass, quadrant unfold to signed 16-bit cosine and sine
coefficient 2      gain times cosine and sine, two 16 x 16 multiplies
product     2      four 12 x 16 multiplies and two adds
accumulate  3      the lane's three products of one sample
combine     2      sum of the lanes, output shift, rounding and saturation
total       12     four sample periods
=========== ====== =================================================================

The products, sums and output arithmetic are those of *Ramie interface* (Signal
processing). A product magnitude stays below 2\ :sup:`27` (2048 x 32767 x 2). Signed
products of 28 bits, lane sums of 30 bits and a sum of 32 bits over nine reflectors
therefore hold all values without loss. Adders wider than a product end in a register.

Memories
--------

Each macro sits behind a wrapper that ties its BIST inputs inactive and its ``*_DLY`` pins
to 1. The signal pins of all three macros are on the bottom edge on Metal2, and the macros
block Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 18 32 16 34

   * - instance
     - kit macro
     - size (um)
     - use
   * - ``u_lane[i].u_dl``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - delay line: port A writes {8'b0, Q, I} in slot 0, port B reads one tap per cycle
   * - ``u_lane[i].u_sin``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.6 x 191.3
     - quarter-wave table {S, C} of 512 words, written over SPI while RUN is 0
   * - ``u_upd.u_rcs[b]``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.3
     - RCS bank *b* = {elevation parity, azimuth parity}, eight maps of 32 x 8 points
       over four banks

At ``LANES = 2`` there are eight macros with a total area of 642,000 um\ :sup:`2`
(2 x 150,700 + 2 x 79,700 + 4 x 45,300). Clock to output at the slow corner is about 6.5 ns
of the 8.333 ns period. With the 5% late derate (6.83 ns) and 0.25 ns of uncertainty,
1.26 ns is left for the wire, the setup time and the clock skew between macro and
register. Each read register is therefore placed at the macro pins. The macro clock pins
sit on the register tree, where the clock tree may advance them.

The bank and word of each RCS point are given in *Ramie interface* (Tables). Because the
four points of a cell always fall in four different banks, one access per reflector reads
all of them, with a separate word address for each bank.

Update pass
-----------

A pass visits the reflectors in order and starts one every *I* core cycles. For each
reflector it reads the reflector's registers, forms the map cell and fractions, reads the
four RCS banks in one access and registers the words at the macro pins. It then interpolates
across azimuth and elevation, multiplies by GAIN, forms the beat offset from RANGE and
BEAT_SLOPE, adds DOPPLER and derives ``third`` from the increment. The new shadow set
(tap, increment, third, gain and start phase) goes to the reflector's lane over a
registered bus, and the advanced RANGE, AZ, EL and PHASE and any error flag are written
back to ``regs``. The engine's clock is gated while no pass runs and no RCS access is
pending.

The pass must end within 64 core cycles of the taken trigger for any ``LANES`` up to 3.
The swap comes at most two cycles after the trigger is taken, and the pass starts in the
following cycle. The first reflector therefore starts at most three cycles in. With *D*
cycles from a reflector's start to its shadow write, nine reflectors need
3 + 8\ *I* + *D* <= 64. The engine uses *I* = 3 and two multipliers for the six multiplies
of a reflector: one does the three interpolation steps, the other the two halves of the
beat offset and the gain, and ``third`` has a constant multiplier of its own. The interpolation
multiplier takes three stages (partial products, then the row value, then the sum), because
a 17 x 9 bit multiply and its 31-bit add in one 8.333 ns stage missed setup at the slow
corner. Its vertical step therefore starts three cycles after the two rows, and a
reflector's shadow write comes *D* = 20 cycles after its start, so nine reflectors take at
most 3 + 24 + 20 + 3 = 50 cycles after the trigger, including the cycles of edge detection.
The pass itself has a fixed length, so it ends 39 + ``w`` cycles after edge *E* with two
lanes and 48 + ``w`` with three, where ``w`` (0 to 2) is the wait for slot 0 (*Ramie
interface*, Trigger and swap). UPDATE_CYCLES reports the figure after each pass.

A host write to a reflector register can reach ``regs`` during a pass. It is held in one
register and applied in the cycle after the pass ends. One register is enough because a
pass lasts at most 533 ns and consecutive SPI words are at least 1.6 us apart at 20 MHz.

Clocks, resets and crossings
----------------------------

The four clocks are asynchronous to each other for timing. core_clk and adc_clk are
frequency-locked by the bench reference at a ratio of three, with an unknown phase.

.. list-table::
   :header-rows: 1
   :widths: 12 28 18 42

   * - clock
     - source
     - period (func, shift)
     - sinks
   * - core_clk
     - south pad at the southwest corner
     - 8.333 ns, 40 ns
     - about 4,000 registers and the eight macros
   * - adc_clk
     - west pad, both edges
     - 25 ns, 40 ns
     - west group (capture, ``in_fifo`` write side) and east group (``out_fifo`` read
       side, launch and forwarded-clock registers)
   * - dac_clk
     - generated on its east output port, adc_clk inverted
     - 25 ns, 40 ns
     - forwarded to the DAC only
   * - spi_sck
     - north pad, driven by the host during frames
     - 50 ns or more, 40 ns
     - ``spi_slave``

The two adc_clk groups have no functional path between them, and each has its own reset
synchronizer. They still share one insertion delay, because sign-off holds each port
register to within 0.75 ns of the mean arrival over all adc_clk registers, and because the
adc_clk scan chain joins the groups in shift mode.

Resets
~~~~~~

rst_n is asserted asynchronously and released through a two-register synchronizer in
core_clk and in each adc_clk group. Each side of each FIFO has a further synchronizer in
its own clock, which takes rst_n and the soft resets of both sides of that FIFO
(CORE_RESET and ADC_RESET for ``in_fifo``, CORE_RESET and DAC_RESET for ``out_fifo``). The
launch and forwarded-clock registers of the east group take rst_n alone, to avoid a short
pulse or a stopped dac_clk at the DAC. While the ``out_fifo`` read side is in reset, zero
words are forced ahead of the launch registers.

Because spi_sck runs only during frames, the SPI logic has no reset synchronizer. Its bit
counter and shift register are cleared while spi_cs_n is high or rst_n is low and are
released by the falling edge of spi_cs_n, which the constraints time as recovery against
spi_sck. The frame registers, the request toggle and the answer synchronizer are cleared by
rst_n alone, so a frame whose spi_cs_n rises right after the last bit is still taken once.

The soft resets CORE_RESET, ADC_RESET and DAC_RESET each hold one domain in reset while
set. Their effects are listed in *Ramie interface* (Resets). A reset of either side of a
FIFO clears both of its pointers. It is asserted asynchronously into both sides and released
through each side's own synchronizer, and the reader sends zeros until the start fill is
reached again. No port accepts a transfer while the logic behind it is in reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - direction
     - scheme
   * - ``in_fifo`` write pointer
     - adc_clk to core_clk
     - Gray code, two-register synchronizer, with words qualified by the synchronized
       pointer
   * - ``in_fifo`` read pointer
     - core_clk to adc_clk
     - Gray code, two-register synchronizer
   * - ``out_fifo`` write pointer
     - core_clk to adc_clk
     - Gray code, two-register synchronizer, with words qualified by the synchronized
       pointer
   * - ``out_fifo`` read pointer
     - adc_clk to core_clk
     - Gray code, two-register synchronizer
   * - SPI frame to ``regs``
     - spi_sck to core_clk
     - frame registers held while a request toggle, synchronized into core_clk, qualifies
       them
   * - read answer to ``spi_slave``
     - core_clk to spi_sck
     - answer word held in core_clk while a ready toggle, synchronized by spi_sck during
       the dummy bits, qualifies the load
   * - FIFO error flags and running status
     - adc_clk to core_clk
     - toggle synchronizers for the events, two-register synchronizers for the levels
   * - soft resets and FIFO clears
     - core_clk to adc_clk
     - asynchronous assertion, release through the group's reset synchronizer
   * - chirp_trig
     - pin to core_clk
     - two-register synchronizer and edge detection
   * - rst_n
     - pin to every domain
     - reset synchronizers, asynchronous assertion
   * - spi_cs_n clear
     - pin to spi_sck
     - asynchronous clear, release timed as recovery

Every crossing and asynchronous input is bounded by ``set_max_delay -ignore_clock_latency``
at one core_clk period (8.333 ns) with ``set_false_path -hold``, never by clock groups. A
multicycle or false path inside one clock needs a proof or a testbench assertion.

Converter ports
---------------

ADC capture
~~~~~~~~~~~

Each adc_d bit has a rising-edge register for I and a falling-edge register for Q, placed
beside its pad. The pair is assembled at the next rising edge and written into ``in_fifo``.
The input delays of the constraints (2.5 ns minimum and 10.0 ns maximum from each edge) and
the 0.75 ns setup and 0.05 ns hold uncertainty leave a window for data delay minus clock
delay, pad to register, from -2.45 ns plus the hold time to +1.75 ns less the setup time.
Within that window the twelve bits must agree to within 0.4 ns at each corner. The adc_clk
leaves of the 24 capture registers are balanced to meet this, and adc_clk is placed in the
middle of its data pads.

DAC launch
~~~~~~~~~~

Each dac_d bit is the exclusive OR of a rising-edge and a falling-edge register of adc_clk,
and the XOR is placed next to its pad. Each output transition is launched by a register,
and no clock is used as data. I leaves on the rising dac_clk edge, which is the falling
adc_clk edge, and Q on the falling dac_clk edge. The launch registers of all 15 pins share
the last levels of the adc_clk tree, and all DAC pins, dac_clk included, use the 30 mA
output pad.

Forwarded clock
~~~~~~~~~~~~~~~

Two structures for dac_clk are timed on the first clock-tree database:

* a rising-edge and a falling-edge register with an XNOR, the same cells as the data,
  declared as a generated clock on the dac_clk port
* the east leaf of adc_clk through an inverter and a delay to the pad

In the first structure the nominal delays of the registers and the gate cancel against the
data, and only their variation remains. In the second the clock is itself data, and
buffers common to clock and data earn no credit. Both are run through
``signoff run --only timing`` at the slow and fast corners, and the one with the smaller
spread of data offset against dac_clk is kept. The first structure was kept, and the
constraints declare it (comparison in ``runs/dac_clock.rst``).

After detailed routing the port is rebuilt as one matched structure
(``runs/dac_window.rst``):

* an ``sg13g2_buf_8`` in front of each of the 15 pads, at the same place beside its pad
  pin, so that no XOR or XNOR drives a 30 mA pad
* both registers of each pin beside its gate, each Q loaded by the gate and one buffer
  that takes its other loads
* the 32 registers on a branch of their own, one root buffer for each adc_clk edge and one
  leaf cell for each edge and half of the pad column, so that each dac_clk edge and the
  data that it carries meet at one buffer. The falling-edge root hangs on the tree net
  that the tree stage chose for the falling-edge registers, which makes up for the adc_clk
  pad's slower fall.
* a delay between each clock register and the XNOR, two ``sg13g2_buf_1`` for the rising
  dac_clk edge and an ``sg13g2_buf_1`` and an ``sg13g2_dlygate4sd2_1`` for the falling
  edge, which moves each edge towards the centre of the window (-0.35 ns)

The rebuilt cells and nets are left untouched by the later repair. A delay cell scales
with the corner while the window's offset and the pads' rise-fall difference do not, so
the edge delays can centre each edge at one corner only.

DAC window budget
~~~~~~~~~~~~~~~~~

The data sheet allows each dac_d pin to switch within 1.0 ns of each dac_clk edge at 8 pF.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - data sheet window
     - -1.00 to +1.00
   * - after 0.05 ns hold and 0.75 ns setup uncertainty
     - -0.95 to +0.25
   * - window width
     - 1.20
   * - pad spread at the slow corner and 8 pF (rise 3.90 ns, fall 3.73 ns):
       1.05 x 3.90 - 0.95 x 3.73 = 0.55 each way
     - 1.10
   * - launch register and XOR (0.40 + 0.26 ns) at 5% each way, 0.2 x 0.66
     - 0.13
   * - left for skew among the launch registers and wire
     - -0.03

The pads alone take 1.10 of the 1.20 ns, and the launch cells take the rest before any
skew among the launch registers is counted. The DAC port may therefore not close at the
slow corner. If it misses after the structure is chosen and the delay is set, the miss
stays listed in ``signoff/pending`` with its figure and cause, and the target is not eased.

Latency budget
--------------

The latency is defined in *Ramie interface* (Latency). Both FIFOs start at an observed fill
of two, so that a one-count uncertainty in the synchronized pointer cannot look like an
underflow. The budget counts each stage at its worst in whole sample periods (25 ns).

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - stage
     - periods
     - basis
   * - capture and pair assembly
     - 1
     - Q follows I by half a period, then the pair is written
   * - ``in_fifo`` at a fill of two
     - 3
     - one period between the two samples, up to three core cycles of synchronizer and two
       more to slot 0
   * - delay line at tap 0
     - 0
     - write data register bypass in slot 0
   * - lane pipeline, accumulate, combine
     - 4
     - 12 core cycles
   * - ``out_fifo`` at a fill of two
     - 4
     - one period between the two words, two adc_clk synchronizer stages and one period to
       the reader's edge
   * - DDR launch to pin
     - 1
     - launch register, XOR and pad
   * - total
     - 13
     - limit 16

The total leaves three periods of margin. Measured as *Ramie interface* defines it, the
latency is a whole number of periods plus one half, so the budget allows at most 12.5
periods in the workload run. A reset may move the latency by one period, which still
leaves two. A stopped adc_clk, which is outside the rated clocks, can move it further but
keeps it within the limit (*Ramie interface*, FIFO errors). Because both clocks
are locked, the fill stays where it started, and the latency is the same from chirp to
chirp.

Test
----

The design has full scan with the kit's scan registers and five chains, each on one clock.

===== ========= =========== ==============================================================
chain clock     registers   contents
===== ========= =========== ==============================================================
0-2   core_clk  about 1,350 lanes, ``combiner``, ``chirp_ctl``, ``upd_engine``, ``regs``
3     adc_clk   about 330   ``adc_if``, the adc_clk sides of both FIFOs, ``dac_if``, with the
                            falling-edge registers first
4     spi_sck   about 100   ``spi_slave``
===== ========= =========== ==============================================================

In ``shift`` mode all clock pads run at 25 MHz, and ``scan_en`` and ``test_mode`` are 1 by
case analysis. ``test_mode`` bypasses the reset synchronizers, so that rst_n reaches each
register directly, and it holds the SPI clear inactive. No chain ends on the first stage of
a synchronizer, and the stages of each synchronizer stay in order on their chain. The link
from the west to the east adc_clk group on chain 3 gets hold repair. A load of the longest
chain takes about 54 us at 25 MHz.

Clock gates are the kit's latch gate with a test enable (``sg13g2_slgcp_1``) behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``. They gate the parameter register
banks, the register file, the update engine while idle and a stopped lane. The enable of a
gate also covers a pending SPI access to the tables behind it, because the sine tables are
written only while their lane is stopped and the RCS banks only while the engine is idle.

Floorplan
---------

Pinout
~~~~~~

The die is square and core-limited, inside the inherited pad ring. Each side has 19 pad
slots of 80 um between the 180 um corner cells. Signal pads face free core edge, and
supply pads face the macros. Inputs use ``sg13g2_IOPadIn``, the DAC port uses
``sg13g2_IOPadOut30mA``, and spi_miso and scan_out use ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 12 42 26 10 10

   * - side
     - signal pads, in slot order
     - supply pads
     - signal
     - used
   * - south, from west
     - core_clk (first from the southwest corner), test_mode, scan_en, scan_in[4:0], then
       scan_out[4:0] after the supply group
     - 2 VDD/VSS and 1 IOVDD/IOVSS, grouped in front of the lane 1 sine table
     - 13
     - 19
   * - west, from south
     - adc_d[5:0], adc_clk, adc_d[11:6]
     - 2 VDD/VSS and 1 IOVDD/IOVSS
     - 13
     - 19
   * - east, from south
     - dac_d[6:0], dac_clk, dac_d[13:7], all on 30 mA pads
     - 1 VDD/VSS and 1 IOVDD/IOVSS
     - 15
     - 19
   * - north, from west
     - spi_sck, spi_cs_n, spi_mosi, spi_miso, chirp_trig, rst_n
     - 2 VDD/VSS in front of the lane 0 delay line and 1 IOVDD/IOVSS
     - 6
     - 12

The east and south sides are full. On the south side only 13 slots face free core edge
(x from 0 to about 720 um and from about 1,200 to 1,520 um), which is the number of south
signal pads, and the supply pads take the slots in front of the lane 1 sine table. The slot
order is written in ``flow/pad_ring.tcl``.

Core and die size
~~~~~~~~~~~~~~~~~

The core is sized for 52% utilization at RTL freeze, counting standard cells and macros
over the core area. About 550,000 um\ :sup:`2` of cells and 642,000 um\ :sup:`2` of macros
need 1,192,000 / 0.52 = 2.29 mm\ :sup:`2`, a square of 1,514 um, which is rounded to a
1,520 um core (51.6%). The pad ring adds about 350 um on each side (180 um IO cells, 70 um
bond pads, the 70 um seal-ring offset and a small margin), so the die is near 2.2 mm
square. These were the estimates before the first synthesis.

The floorplan now derives the core from the synthesized netlist (``flow/floorplan.tcl``):
577,337 um\ :sup:`2` of cells, 82,983 um\ :sup:`2` that the scan flops add, a growth of 1.08
for ties and repair, and 641,977 um\ :sup:`2` of macros give 2.61 mm\ :sup:`2` at 52%, so the
core is 1,618.08 x 1,617.84 um on whole sites and rows and the die is 2,298 um square
with its seal ring (5.28 mm\ :sup:`2`). Run route-4 placed it at 52.1%. The macro coordinates below are
those of the plan's 1,520 um core; the flow derives the placed ones from the core and macro
sizes in the same arrangement.

Macro placement
~~~~~~~~~~~~~~~

Coordinates are in um from the southwest corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 17 13 13 13 44

   * - object
     - orientation
     - x
     - y
     - reason
   * - lane 0 delay line
     - R0, pins south
     - 750 to 1435
     - 1300 to 1520
     - on the north edge, leaving an 85 um east band for ``out_fifo``, ``dac_if`` and the
       east adc_clk leaves
   * - lane 0 sine table
     - MX, pins north
     - 750 to 1167
     - 959 to 1150
     - faces the delay line across a 150 um channel that holds the lane 0 read registers,
       so that tap and table word meet beside both macros
   * - lane 1 delay line
     - R0, pins south
     - 750 to 1435
     - 341 to 561
     - faces its sine table across a 150 um channel, as in lane 0
   * - lane 1 sine table
     - MX, pins north
     - 750 to 1167
     - 0 to 191
     - on the south edge, behind the south supply pads
   * - RCS banks 0, 1
     - R0, pins south
     - 100 to 614
     - 1219 to 1410
     - upper half of a 2 x 2 cluster near ``regs`` and the SPI pads, which load it
   * - RCS banks 2, 3
     - MX, pins north
     - 100 to 614
     - 900 to 1091
     - lower half, facing the upper banks across a 128 um channel that holds the RCS read
       registers, above ``upd_engine``

The band between y = 561 and 959 um carries the lanes' multipliers, the combiner and the
east-west sample and word buses. ``adc_if`` and ``in_fifo`` are placed at the middle of the
west edge, ``out_fifo`` and ``dac_if`` at the middle of the east edge, ``spi_slave`` and
``regs`` under the north control pads, ``upd_engine`` below the RCS cluster, and the core_clk
root in the clear southwest corner. A bus that crosses the die, such as the sample bus to
the lanes or the shadow-set bus from the update engine, is registered at least once on the
way. Each macro keeps a halo of at least 20 um, and channels are at least 40 um wide. The
placer keeps them clear with soft blockages.

Every register that takes an SRAM's read data is held in front of its pin during global
placement, and the channel between two facing SRAMs is closed to all other logic until
placement ends, leaving two rows beside each macro's halo for the registers. The channels
are therefore left to the read registers and the repair buffers. Without this, lane 1's
complex multiply was placed partly in its channel and partly north of its delay line, and
the nets between the two parts ran around the delay line (-3.594 ns at sign-off in run
signoff-1614), which the placement estimate had taken as straight wires across the SRAM.

Clock trees
~~~~~~~~~~~

core_clk enters at the southwest corner, about 1.5 mm from the centre of its sinks. A
buffered trunk with double-width, double-spacing wires runs from the pad to the core centre,
and the tree is built from its end with clusters of at most 8 sinks, the kit's fanout limit.

Each clock gate is cloned, one copy for each compact group of at most 48 of its registers,
and every copy sits in the middle of its group. A group keeps to one side of every SRAM
and spans at most 400 um. Its registers are first divided along the SRAM edges that their
bounding box crosses, and then halved across the longer side. A group that wrapped round
lane 1's delay line left its copy driving about 0.19 pF of wire, which set the core_clk
skew at 0.626 ns in route-16. A gated group still arrives later than the
ungated registers by the gate and its small subtree, so a gate whose registers are late by
more than 0.25 ns is moved up the tree onto an earlier buffer net that has a spare load
within the fanout limit. Last, every core_clk register whose clock arrives more than
0.45 ns before the latest gets a buffer in front of its clock pin, and the ADC capture
registers are brought to within 0.08 ns of each other in the same way, counted from each
register's own edge at the adc_clk pin. The SRAM clock pins hang from the register tree,
each through its own buffer beside the nearest leaf.

========================================= ======= ======= ======
item                                      budget  limit   margin
========================================= ======= ======= ======
core_clk trunk, pad core-side pin to end  1.2 ns
core_clk tree, trunk end to sinks         2.0 ns
core_clk insertion                        3.2 ns  3.5 ns  0.3 ns
core_clk skew                             0.4 ns  0.6 ns  0.2 ns
adc_clk insertion, west against east      0.3 ns
adc_clk skew within each group            0.3 ns  0.5 ns  0.2 ns
adc_clk port registers against the mean   0.55 ns 0.75 ns 0.2 ns
========================================= ======= ======= ======

adc_clk has one trunk along the middle band and a local tree at each end. The west tree
clocks about 258 registers and the east tree about 74. Both are balanced to one insertion
delay within 0.3 ns at every corner. The mean arrival over all adc_clk registers then lies
within 0.3 x 74 / 332 = 0.07 ns of the west group, and an east launch register with its
group's 0.3 ns skew is at most about 0.55 ns from that mean, against the 0.75 ns that
sign-off allows for port registers. spi_sck has a small local tree under the north pads.

Power grid
~~~~~~~~~~

Standard cells take power from Metal1 rails. TopMetal1 carries vertical stripes and
TopMetal2 horizontal stripes, and a core ring on both layers is tied to the VDD and VSS
pads. Each macro has a Metal5 macro grid laid across its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and joined to the stripes above. Signals stay on Metal1 to
Metal5. The pads are the only sources. The specification limits static drop to 3% on each
rail (36 mV at 1.20 V) at the typical corner with the workload's activity. The chip is
signed off flat as one level, and the whole limit applies here. Widths and pitches are set in
``flow/setup.tcl``.

Spare cells
~~~~~~~~~~~

From release 1.4 the base holds spare cells, so that a small change after the base masks
are made can be done in metal alone. They are placed in 34 modules after global
placement, each module a cluster of the cells below, about 28 um wide on two rows.

=========================== ===== ======== ==================================================
cell                        count inputs   use
=========================== ===== ======== ==================================================
``sg13g2_nand2_1``          2     tie low  decodes, gating
``sg13g2_nor2_1``           2     tie low  decodes, gating
``sg13g2_inv_1``            1     tie high polarity
``sg13g2_mux2_1``           1     tie high register enable, select
``sg13g2_xor2_1``           1     tie low  edge and polarity logic
``sg13g2_a21oi_1``          1     tie low  and-or of a read multiplexer
``sg13g2_buf_2``            1     tie high long wire, fanout
``sg13g2_dlygate4sd3_1``    1     tie high hold
``sg13g2_antennanp``        1     open     antenna repair of an ECO's wires
``sg13g2_sdfrbpq_1``        1     D and    a new register, already clocked and in a chain
                                  RESET_B
                                  high
=========================== ===== ======== ==================================================

Each gate's inputs are tied, its output is open and the gate is dont_touch. A module's
inputs are split between one tie-high cell (8 inputs) and two tie-low cells (at most 8
each), the kit's fanout limit, so the spares need 102 tie cells and leave the design's
shared ties as they were. The register is not dont_touch, because a dont_touch register
stops the tree builder. It is a sink of the free-running core_clk tree like any other
register, its scan enable is on ``scan_en`` and scan stitching puts it into the chain of
its strip, so a change that uses it alters neither a leaf's load nor a chain's length.

Modules stand on two grids. A 5 x 5 grid covers the core at a pitch of 1618 / 5 = 323.6 um,
each point in the middle of its square. A 3 x 3 grid at a third of that pitch (107.9 um) is
centred at (420, 660) um in core coordinates, between ``regs`` and ``chirp_ctl``, where
register and trigger changes land. A point that falls on an SRAM or within its halo and two
rows is moved to the nearest edge of that keep-out. In a square of the coarse grid the
farthest point lies half a pitch from the module in each direction, 323.6 um in Manhattan
distance, and the cells of a module add up to its width of 28 um, so no core register is
more than about 352 um from a spare of each type, or 136 um inside the fine grid. The
points moved off SRAMs stand nearer the registers that they serve, since the registers
are outside the keep-outs too. ``scripts/spare_reach.tcl`` measures it on a database. On
route-16's final database the farthest register is 350.3 um from its nearest spare
inverter or nand2 and 348.7 um from its nearest spare register (the DAC launch and ADC
capture registers at the pad rows), and no register is farther from any type.

The spares with their ties take 6,539 um2, 0.82% of route-16's 796,685 um2 of cells,
under the 1% budget that leaves room for the tree and repairs of the base. The 34
registers cost 0.178 mW in sign-off's power of route-16 (5.2 uW each, from the clock
pin), and the leaf buffers that drive them come on top. The gates and ties add leakage
alone (0.06 uW).

Verification
------------

A bit-exact Python model in ``model/`` and its case generator produce the stimulus and the
expected DAC words in ``tests/cases/``, committed with the generator. The self-checking
testbench ``ramie_tb`` is written from *Ramie interface*. It loads the tables over SPI,
drives adc_clk at three core_clk periods with a random phase in every run, separates I and
Q by the dac_clk pin and checks every DAC word against the model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it covers
   * - ``test=workload``
     - sustained traffic with all six reflectors moving, giving the latency, throughput and
       update figures and the activity for power
   * - ``test=moving``
     - chirp sequences with range, angle and phase steps, the carrier phase across chirps,
       map edges, range wrap, muting and flag clears, OUTPUT_SHIFT at 0, 20 and 13, with the
       tables loaded while adc_clk is held
   * - ``test=interpolation``
     - the RCS interpolation at the truncation boundaries of its three steps: every reflector
       on a map point where one unit more below the shift of the top row's, the bottom
       row's or the elevation step carries into *v*, with a difference of either sign and a
       GAIN at which *v* + 1 gives another gain word; four rounds of points, one for each
       bank parity of P00
   * - ``test=dr1_taps``
     - a reflector in each slot of both lanes at taps 0, 1, 510 and 511
   * - ``test=dr2_tables``
     - every sine word and RCS point loaded with RUN clear and adc_clk held, and read back,
       then DAC words that use every word
   * - ``test=dr8_trigger_step``
     - 30 triggers in 0.83 ns steps across one sample period
   * - ``test=pass_writes``
     - a reflector write in every cycle of a pass and in the swap cycle
   * - ``test=access_rules``
     - the register map, refused table accesses, overruns and OVERRUN_COUNT saturation,
       frames cut off after the last bit, register and RCS reads in every cycle around a pass
   * - ``test=fifo_errors``
     - adc_clk stopped and run fast, underflow and overflow, FIFO restart
   * - ``test=resets``
     - each reset alone in mid-traffic with an access right after it ends, dac_clk running
       through DAC_RESET, and a write and a read-back as the first frame after each reset

Release 1.2 adds one run to a patched copy of the bench (see Engineering changes):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it covers
   * - ``test=clip``
     - STATUS.OUTPUT_CLIPPED: I only, Q only and both clipped at each limit, sums that
       round to exactly 8191 and -8192, W1C clears while words clip and after, a clear swept
       across a single clipped word, and each reset alone while words clip, with an access
       right after it

Every run checks that scan_out stays at 0, and each run has its own adc_clk phase. Each
run ends with a ``LATENCY`` line that gives its adc_clk phase, the latency of its first FIFO
start in periods and ns, the range over all starts, and the spread over its chirps.

The workload run prints ``FIGURE latency_samples``, ``FIGURE latency_spread_samples``,
``FIGURE update_cycles``, ``FIGURE throughput_msps`` and ``FIGURE reflectors``, which
``signoff`` holds to the locked goals.

The delay-line wrapper asserts that port B never addresses port A's word in a write cycle,
and ``spi_slave`` asserts that the answer word is stable at its load edge. ``signoff``
repeats each run on the synthesized and the final netlist from three random starts and
from all ones, measures line and branch coverage against 90% from RTL freeze on, and draws
mutants, of which the runs must catch 26 of 30 overall and 14 of 20 in control logic. The
project's own scripts add a scan shift simulation through every chain on the scan-inserted
netlist and a short four-state simulation in Icarus in which dac_clk, dac_d and spi_miso
are known once reset has acted. All runs together must finish within 40 seconds, because
the gate-level and mutant checks repeat them many times.

Every landing runs ``signoff run --only lock,design,bench`` (with mutants once the
testbench passes and coverage from RTL freeze), the flow through global placement,
``signoff run --early`` and the floorplan and scan target script. ``make signoff``
rebuilds the chip from a clean checkout to GDS and runs ``signoff`` and the project's
scripts outside CI. The targets of the specification are measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - target
     - limit
     - measured by
   * - setup and hold, both modes, slow corner with 5% OCV
     - slack >= 0
     - ``signoff``: slack, corners, sdc
   * - hold at the fast corner
     - slack >= 0
     - ``signoff``: slack
   * - clock uncertainty
     - setup 0.25 ns on core_clk and 0.75 ns on the 40 MHz clocks, hold 50 ps
     - ``signoff``: sdc
   * - adc_d, dac_d and SPI port budgets
     - locked limits
     - ``signoff``: sdc, slack
   * - core_clk insertion from the pad's core-side pin
     - 3.5 ns
     - project clock-tree script
   * - core_clk skew
     - 0.6 ns
     - project clock-tree script
   * - adc_clk skew across the capture registers
     - 0.5 ns
     - project skew-table script
   * - adc_clk skew across the DAC launch registers
     - 0.5 ns
     - project skew-table script
   * - adc_clk port registers against the mean arrival
     - 0.75 ns
     - ``signoff``: clocks
   * - ADC data minus clock delay, lane to lane, each corner
     - 0.4 ns
     - project skew-table script (26 lanes and both forwarded clocks, both corners)
   * - latency, ADC pin to DAC pin at tap 0
     - 16 periods
     - ``test=workload``, goal bench_latency_samples
   * - latency spread over the chirps
     - 0
     - ``test=workload``, goal bench_latency_spread_samples
   * - update pass
     - 64 core cycles
     - ``test=workload``, goal bench_update_cycles
   * - throughput
     - 40 MSPS
     - ``test=workload``, goal bench_throughput_msps
   * - reflectors served
     - recorded
     - ``test=workload``, goal bench_reflectors
   * - static IR drop per rail
     - 3%
     - ``signoff``: ir
   * - standard cells
     - 62,000
     - ``signoff``: size
   * - signal layers Metal1 to Metal5, supply on TopMetal1 and TopMetal2
     - locked limits
     - ``signoff``: routing and grid, with the project floorplan and scan target script
   * - utilization at RTL freeze
     - 52%
     - project floorplan and scan target script
   * - fill, DRC and LVS
     - no violation
     - ``signoff``: drc, lvs
   * - crossings
     - every crossing listed with its scheme
     - ``signoff``: crossings

Engineering changes
-------------------

Release 1.1 is frozen: its RTL, constraints and every flow script that feeds its final
database stay as they are, and ``make`` rebuilds that database. A change to a released
chip is made as an ECO on the released final database.

Release 1.2 adds STATUS.OUTPUT_CLIPPED (*Ramie interface*, Output). The RTL, model and
bench changes are patches in ``eco/``, which ``make clip-source`` applies to a copy under
``build/clip/src``. In the patched RTL the combiner registers the clip of each word
(``word_clipped``), and ``regs`` holds the sticky bit in its own small module
(``sticky_flag``) that joins the read answer after the read multiplexer, so that the
multiplexer of release 1.1 is kept.

The ECO stage takes its cells from the synthesis of the patched copy. ``flow/patch_cells.py``
compares that netlist with the released database by simulation on random words (each
register, macro and pad output drives the same words in both) and finds the registers
that are new or whose next state changed. It copies their fan-in cones from the patched
netlist and cuts each cone at the first net that the released database already has,
proved equal (or complemented) by a SAT check of the two cones. ``flow/clip_eco.tcl``
places the new cells in free sites with every start cell fixed, puts each new register
into the scan chain of its nearest register of the same clock and reset, and routes the
changed nets. ``flow/eco_check.tcl`` extracts the result, gives a new cell the next drive
strength where it misses the setup margin or an electrical limit, and sends the stage
round again with those sizes. The ECO has its own sign-off configuration,
``signoff/ramie_clip.toml`` (name ``ramie-clip``), with the same limits, a ``[frozen]``
table against the released database and goals on the cells added, moved and removed and
the nets rerouted.

Release 1.4 adds CONTROL.TRIG_FALLING (*Ramie interface*, Trigger and swap) as a second ECO,
made in metal alone from spare cells that the base already holds. The RTL, model, cases and
bench change only in a copy under ``build/trig/src``, which ``eco/patched_source.sh`` makes from
the release 1.1 sources with the two patches of release 1.2 and then ``eco/trig_rtl.patch``
and ``eco/trig_bench.patch`` applied. In the patched RTL ``regs`` holds the bit in an
ordinary register written with the other CONTROL bits, and ``chirp_ctl`` takes the
synchronizer output and its previous value each through the polarity before it forms the
edge, so no gate is added in front of the synchronizer.

Nine-reflector derivative
-------------------------

``ramie9`` is release 1.4's product with ``LANES = 3``: three lanes, nine reflectors and ten
SRAMs on an outline of its own, so every mask is new. Its RTL is the base's with
STATUS.OUTPUT_CLIPPED and CONTROL.TRIG_FALLING built in. Pinout, pad order on each side,
clocks, modes, port timing and every target of the specification are those of ``ramie``,
and its limits are ``signoff/ramie9.limits.toml``. The released ``ramie`` and its two ECOs
stay as they are and still build. What differs at the pins and registers is given in
*Ramie interface* (Three lanes).

make generates the sources under ``build/ramie9/src`` from main's RTL by applying
``eco/clip_rtl.patch`` and ``eco/trig_rtl.patch`` and setting ``LANES = 3`` in
``ramie_pkg``. No copy is edited by hand, and main's RTL does not change. The bench is ECO
2's patched bench (``eco/clip_bench.patch`` and ``eco/trig_bench.patch``) with cases that
the model generates for three lanes, and main's bench and cases stay as released. The flow
is the base's, with ``flow/ramie9/setup.tcl`` read after ``flow/setup.tcl``. The figures
below come from the trial synthesis, floorplan and global placement of run ramie9-t1, and
the base's from release 1.4 (route-18 and signoff-18).

Outline
~~~~~~~

The core follows the base's rule (Core and die size) at the derivative's first synthesis.
The netlist has 47,648 standard cells (35,252 in the base) of 780,707 um\ :sup:`2`, 7,696 of
them registers (5,801 in the base). Their scan twins add 111,709 um\ :sup:`2`, and the ten
macros take 872,347 um\ :sup:`2`. With the base's growth of 1.08 they need (780,707 +
111,709) x 1.08 + 872,347 = 1,836,156 um\ :sup:`2`, which at 52% is a square of 1,879 um. On
whole sites and rows the core is 1,879.20 x 1,882.44 um (1,618 um in the base). The ring
adds 70 + 70 + 180 + 20 = 340 um on each side, so the die is 2,562 um square, 6.56
mm\ :sup:`2` against the limit of 6.58 mm\ :sup:`2`. Global placement holds 966,551
um\ :sup:`2` of cells, 52.0% with the macros.

Macro placement
~~~~~~~~~~~~~~~

``flow/macros.tcl`` places the lanes as in the base, in one column 120 um from the east
edge. Lane 0 hangs from the north edge and lane 1 stands on the south edge. Lane 2 hangs
below lane 0, its delay line back to back with lane 0's sine table across a 41 um gap that
a soft blockage keeps clear. In each lane the sine table faces the delay line across
149 um that holds the read registers, and 158 um stay open between lane 1 and lane 2 for
lane 2's path to the east strip. The RCS cluster keeps the base's 100 um from the west
edge and 111 um from the north edge. Coordinates are in um from the southwest corner of
the core.

=================== ====== ============================ =====================
macro               orient x                            y
=================== ====== ============================ =====================
lane 0 delay line   R0     1,073.28 to 1,758.77         1,659.42 to 1,879.19
lane 0 sine table   MX     1,073.28 to 1,489.92         1,319.22 to 1,510.56
lane 2 delay line   R0     1,073.28 to 1,758.77         1,058.40 to 1,278.17
lane 2 sine table   MX     1,073.28 to 1,489.92         718.20 to 909.54
lane 1 delay line   R0     1,073.28 to 1,758.77         340.20 to 559.97
lane 1 sine table   MX     1,073.28 to 1,489.92         0 to 191.34
RCS banks 0, 1      R0     99.84 to 336.64, 376.80 to   1,580.04 to 1,771.38
                           613.60
RCS banks 2, 3      MX     the same                     1,258.74 to 1,450.08
=================== ====== ============================ =====================

Pad ring
~~~~~~~~

Each side keeps the base's 19 slots in the base's order (``flow/pad_ring.tcl``), 100 um
apart on the longer side (86 um in the base), so slot *n* covers about 100(\ *n* - 1) to
100(\ *n* - 1) + 80 um along its edge in core coordinates. Every signal pad faces free
core edge. The core supply pads face the lane SRAMs on the south and north edges, and the
RCS cluster or lane 0's delay line behind the west band and the east strip. adc_d[11:9]
face RCS bank 2 across the 100 um west band, which holds their capture registers, as
adc_d[10:8] do in the base.

===== ======== =========================================== ================================
side  slots    pads                                        faces
===== ======== =========================================== ================================
south 1 to 10  core_clk, test_mode, scan_en, scan_in[4:0], free core edge
               scan_out[0], IOVSS
south 11 to 15 VDD, VSS, VDD, VSS, IOVDD                   lane 1 sine table on the edge
south 16 to 19 scan_out[4:1]                               free core edge, from 10 um east
                                                           of that table
west  1 to 12  IOVSS, IOVDD, adc_d[5:0], adc_clk,          free core edge
               adc_d[8:6]
west  13 to 18 adc_d[11:9], VDD, VSS, VDD                  RCS banks 2 and 0 behind the
                                                           west band
west  19       VSS                                         free core edge
east  1 to 19  IOVSS, IOVDD, dac_d[6:0], dac_clk,          east strip, with the delay lines
               dac_d[13:7], VDD, VSS                       120 um behind it
north 1 to 10  IOVDD, spi_sck, spi_cs_n, spi_mosi,         north band, with RCS banks 0 and
               spi_miso, chirp_trig, rst_n, IOVSS in       1 behind slots 2 to 7
               slots 2 to 9
north 11 to 19 VDD, VSS, VDD, VSS in slots 11, 12, 15, 16  lane 0 delay line on the edge,
                                                           up to slot 18
===== ======== =========================================== ================================

Fit
~~~

The table is measured on the global placement of ramie9-t1. A cell counts in the region
that holds its centre, and the free area lies outside the macros and their 20 um halos.
The lane rows span x = 634 to 1,759 um, from the RCS cluster's halo to the east edge of
the column, and meet halfway between lanes (y = 639 and 1,299 um). The east strip is
x = 1,759 to 1,879 um. West of x = 634 um the north band lies above the cluster
(y > 1,771 um), the RCS cluster region holds the cluster with the west band beside it
(y = 1,239 to 1,771 um), and the west part lies below.

============ =================== ========= ======= ======= ===================================
region       planned for         free um2  cells   density largest contents (1,000 um2)
============ =================== ========= ======= ======= ===================================
lane 0 row   lane 0              379,696   129,305 0.34    lane 0 119, ``upd_engine`` 8
lane 2 row   lane 2              453,064   220,557 0.49    lane 2 130, ``upd_engine`` 31,
                                                           ``spi_slave`` 12, lane 0 13,
                                                           combiner 13, ``regs`` 11
lane 1 row   lane 1              439,681   172,486 0.39    lane 1 135, lane 2 24, lane 0 8
east strip   combiner, DAC side  211,452   66,356  0.31    ``out_fifo`` and ``dac_if`` 30,
                                                           lane 0 20, combiner 10
north band   ``regs``,           59,288    2,787   0.05    ``upd_engine`` 2
             ``spi_slave``
RCS cluster  RCS read registers  92,336    31,304  0.34    ``upd_engine`` 31
west part    ``upd_engine``,     784,866   343,756 0.44    ``regs`` 162, lanes 97,
             ADC side                                      ``upd_engine`` 52, ``in_fifo`` and
                                                           ``adc_if`` 26
core                             2,420,383 966,551 0.40
============ =================== ========= ======= ======= ===================================

Every region stays under the placement density of 0.60 (0.63 after the repair inside
global placement). The densest is lane 2's row at 0.49, which also takes part of the update
engine, ``spi_slave`` and parts of lane 0 and the combiner. The north band cannot
hold ``regs``, which takes 173,520 um\ :sup:`2` against the band's 59,288 um\ :sup:`2` of
free area, so ``regs`` is placed below the RCS cluster, as in the base. The lanes place
about 97,000 um\ :sup:`2` beside ``upd_engine``, mostly the shadow banks and active
parameter registers that the update pass writes. The global router's estimate is worse
than on the base's placement: a total overflow of 503 against 246, and 1.16 against 1.10
in the worst 0.5% of tiles.

Clock trees
~~~~~~~~~~~

core_clk keeps its pad beside the southwest corner, but its farthest sinks lie about
3.4 mm from it (2.9 mm in the base), and it has a third more registers. The trunk therefore
branches at the pad's core-side pin. Each branch runs to the sink centre of one region as a
chain of ``sg13g2_buf_16`` about every 200 um on the trunk's wide rule, and the tree below
it spans that region alone. A lane's region covers the rows of its two SRAMs up to halfway
to the next lane, from 450 um west of the column to the east edge, and the west part takes
every other sink. The tree builder's own root buffers in front of the branches are taken
out. A branch whose latest register arrives early gets buffers at its start, beside the
pad, until it is within one buffer's delay of the latest branch, so that balancing never
adds to the insertion delay (``trunk_regions``, ``trunk_lane_reach`` and
``trunk_branch_step`` in ``flow/ramie9/setup.tcl``). Below the branches, clock gate groups
hold at most 32 registers, sinks are clustered within 100 um and tree buffers stand every
150 um.

On the global placement of ramie9-t1 the branches measure as below, counting the sinks on
the pad's net before the clock gates are copied. The base's trunk takes 0.67 ns per mm at
slow (1.076 ns over 1,602 um on route-18, with the parasitics of its insertion check).
The branches of lane 2, lane 1 and the west part are then 0.37, 0.63 and 1.15 ns early,
and at about 0.12 ns for each ``sg13g2_buf_16`` they take about 18 buffers at their start,
so the trunk has about 61 buffers against the base's 9.

======= ===== =========== =======
branch  sinks length, um  buffers
======= ===== =========== =======
lane 0  70    2,810       15
lane 2  422   2,255       12
lane 1  257   1,867       10
west    451   1,094       6
======= ===== =========== =======

=========================================== ======= ====== ======
item                                        budget  limit  margin
=========================================== ======= ====== ======
lane 0 branch, pad core-side pin to its end 1.9 ns
tree below a branch                         1.3 ns
core_clk insertion at slow                  3.2 ns  3.5 ns 0.3 ns
core_clk skew at slow                       0.5 ns  0.6 ns 0.1 ns
branch mean arrivals                        0.05 ns
=========================================== ======= ====== ======

Below the base's trunk end the tree took 1.40 to 1.87 ns at slow (register arrivals of
2.478 to 2.949 ns), so a tree below a branch must be about 0.6 ns faster over its smaller
region. The clock stage therefore runs on the trial placement before the outline and the
lane column are fixed, and the trunk or the floorplan is changed there if insertion misses.
The trial's clock stage (``runs/ramie9_trials.rst``) read the latest core_clk register
3.24 ns after the pad pin with four branches, against 3.59 ns for the base's single trunk on
the same placement. Late gates are not moved up the branches' trees, since each move loaded
an upper net and made the latest register later, and the stage then read an insertion delay
of 3.207 ns and a skew of 0.547 ns at slow.
adc_clk keeps the base's tree and budgets over a core that is 261 um wider.

Spares, scan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare modules keep the base's mix. The coarse grid is 6 x 6 at 313 um, near the base's
323.6 um, and the fine 3 x 3 grid at a third of that pitch is centred at (475, 940) um, between
``regs`` and ``chirp_ctl`` as they lie on ramie9-t1's global placement (their cell centres
at (365, 949) and (588, 926) um). No core register is then more than about 341 um from a spare of each type
(352 um in the base). The 45 modules
take 8,655 um\ :sup:`2` with their ties, 0.90% of the cells at global placement.

The five scan chains keep their pins, clocks and order rules. Stitching on ramie9-t1 puts
2,425, 2,425 and 2,424 registers on the core_clk chains, the 45 spare registers among
them, 322 on adc_clk and 145 on spi_sck. A load of the longest chain takes 97 us at
25 MHz.

The power grid keeps the base's rules and widths (Power grid), with a Metal5 macro grid on
each of the ten SRAMs, and the ring keeps seven VDD/VSS pairs and four IOVDD/IOVSS pairs.
signoff-18 reads a static drop of 0.26% (3.12 mV) with 17.2 mW drawn in the core. The
derivative's core draws about 23.9 mW (Goals), so the drop is estimated near 0.4%, and
sign-off checks it against the 3% limit.

Goals
~~~~~

The power goal (``power_mw``, sign-off's power on the workload at the typical corner) and
the cell area goal (``cell_area_um2``) of ``signoff/ramie9.toml`` are derived from route-18
by unit. Its final database is split by instance hierarchy, with clock tree and repair
cells by their names, and signoff-18's instance power is summed the same way.

================================ ========= ========= ====== ======
unit                             base um2  ramie9    base   ramie9
                                           um2       mW     mW
================================ ========= ========= ====== ======
``lane_slot[0]``, ``[1]``, SRAMs 374,991   577,089   4.468  6.829
``u_upd`` with the RCS banks     129,009   130,459   0.039  0.049
``u_regs``                       122,546   178,505   0.649  0.945
FIFOs and converter ports        59,578    59,535    2.376  2.376
pads                                                 7.120  7.120
clock trees                      53,146    72,560    8.561  12.393
spare modules                    6,539     8,655     0.178  0.236
other                            46,929    56,853    0.904  1.034
total                            792,739   1,083,656 24.294 30.982
goal                             801,000   1,095,000 24.5   31.3
================================ ========= ========= ====== ======

The lanes, ``u_upd``, ``u_regs``, the ports and the combiner are scaled by their cell area
at global placement on ramie9-t1 against route-18's. The lanes come to 1.539 times, a third
lane with 2.6% more repair in each on the larger core, and ``u_regs`` to 1.457 times for
nine register banks instead of six. Lane SRAM power is taken 1.5 times, and ``u_upd``'s
power 1.25 times for a pass of 45 instead of 36 core cycles. The ports and pads stay the
same at the same sample rate. The core_clk tree below the trunk grows with its registers,
7,274 against 5,368 in the chains, and the trunk takes about 61 ``sg13g2_buf_16`` at 45.4
um\ :sup:`2` and 18 to 24 uW each. The adc_clk and spi_sck trees are the base's. Other
holds the combiner (1.222 times), ``spi_slave``, ``chirp_ctl`` and the synchronizers as
synthesized, the buffers on the buses between units, which reach one lane more across a
larger core (1.539 times, as the lanes), and the remaining repair cells (1.342 times, as
the synthesized cell area). Each goal adds about 1% to its total, as the base's did (24.5
mW and 801,000 um\ :sup:`2` against 24.294 mW and 792,739 um\ :sup:`2`). The clock trees
are the least certain row, and the trial's clock stage replaces their estimate.
