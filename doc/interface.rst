Ramie interface
===============

Ramie delays, Doppler-shifts and scales a complex IF for up to nine reflectors (three for
each of ``LANES`` lanes, six in ``ramie`` and nine in the derivative ``ramie9``). This
document specifies what is seen at the pins and registers, to the bit, so that a testbench
and the reference model in ``model/`` can be written from it alone. The structure follows
the DRFM modulator of *A 500 MHz GaAs Digital RF Memory Modulator IC* (Architecture
section): capture, delay memory, Doppler modulator and amplitude modulator.

Pins
----

All signal pins are 3.3 V pads. The chip has no bidirectional signal pins.

============== ===== ===== ==================================================================
pin            dir   side  function
============== ===== ===== ==================================================================
core_clk       in    south core clock, 120 MHz (8.333 ns), asynchronous to all other clocks
adc_clk        in    west  ADC clock, 40 MHz, both edges used
adc_d[11:0]    in    west  ADC data, two's complement, I captured at the rising edge, Q at the falling edge
dac_clk        out   east  forwarded DAC clock, adc_clk inverted
dac_d[13:0]    out   east  DAC data, two's complement, I from the rising dac_clk edge, Q from the falling edge
spi_sck        in    north SPI clock, mode 0, up to 20 MHz, low between frames
spi_cs_n       in    north SPI chip select, active low
spi_mosi       in    north SPI data in, sampled on the rising spi_sck edge
spi_miso       out   north SPI data out, changes on the falling spi_sck edge, driven at all times
chirp_trig     in    north chirp trigger, rising edge, asynchronous
rst_n          in    north chip reset, active low, asynchronous assertion
test_mode      in    south 1 in scan test, 0 in operation
scan_en        in    south scan shift enable, 0 in operation
scan_in[4:0]   in    south scan chain inputs
scan_out[4:0]  out   south scan chain outputs
============== ===== ===== ==================================================================

In operation ``test_mode`` and ``scan_en`` must be held at 0. scan_out is 0 whenever
scan_en is 0.

Pin timing
~~~~~~~~~~

======================================== ====================================================
item                                     limit
======================================== ====================================================
adc_d valid around each adc_clk edge     2.5 ns before to 2.5 ns after
dac_d switching around each dac_clk edge within +/-1.0 ns, 8 pF load
spi_mosi and spi_cs_n                    set up 20 ns before, held 5 ns after rising spi_sck
spi_miso                                 valid 15 ns after falling spi_sck
rst_n high before spi_cs_n falls         at least one spi_sck period (50 ns)
rst_n low                                at least 20 ns
spi_cs_n high between frames             at least 25 ns
chirp_trig high, and low                 at least two core_clk periods (16.7 ns) each
======================================== ====================================================

Sample stream
-------------

ADC port
~~~~~~~~

Sample *n* is the pair (I\ :sub:`n`, Q\ :sub:`n`) where I\ :sub:`n` is the word captured at a
rising adc_clk edge and Q\ :sub:`n` the word captured at the falling edge that follows it.
Both are 12-bit two's complement.

core_clk and adc_clk are frequency-locked at a ratio of exactly three, with an unknown
phase. Samples cross into core_clk through an 8-entry asynchronous FIFO. The reader starts
once it observes a fill of at least two samples and then takes one sample every sample
period without looking at the fill again, so the latency is fixed from the start of the
FIFO until it is reset or restarted. Until the FIFO has started, the core processes zero
samples.

DAC port
~~~~~~~~

dac_clk is adc_clk inverted. Output word *m* is driven as I\ :sub:`m` from a rising dac_clk
edge (a falling adc_clk edge) until the following falling dac_clk edge, and as Q\ :sub:`m`
from that falling edge until the next rising edge. A receiver therefore separates I and Q
by the dac_clk pin alone. Each dac_d bit is the exclusive OR of a rising-edge and a
falling-edge register, so every transition is launched by a register. Words cross from
core_clk through an 8-entry asynchronous FIFO that starts at an observed fill of two, as
on the ADC side. Until it has started, and while the DAC side is in reset, dac_d carries
zero words and dac_clk keeps running.

Latency
~~~~~~~

The latency is measured from the rising adc_clk edge that captures I\ :sub:`n` to the rising
dac_clk edge that starts the output word containing sample *n* through a reflector at tap 0.
It is a whole number of sample periods plus one half, at most 16 periods, and it does not
change from chirp to chirp. A reset may move it by one period. A stopped adc_clk can move
it further (FIFO errors).

Signal processing
-----------------

The core runs a slot counter 0, 1, 2 at core_clk. One sample period is three core cycles
and begins with slot 0, in which one sample is taken from the ADC FIFO. Lane *L* serves
reflector 3\ *L* + *s* in slot *s*. Every quantity below is defined per sample *n*.

Delay line
~~~~~~~~~~

Each lane writes every sample into its own 512-word delay line. Reflector *r* reads the
sample ``x[n - tap_r]``, with ``tap_r`` from 0 to 511, so tap 0 is the current sample.
The delay lines are written whether RUN is set or not, and are never cleared. A tap that
reaches back beyond the samples written since rst_n, or since the end of a CORE_RESET,
reads an undefined word.

NCO and table
~~~~~~~~~~~~~

Each reflector has a 32-bit phase ``phase_r``. Sample *n* uses ``phase_r[n]``, and
``phase_r[n+1] = (phase_r[n] + inc_r) mod 2^32``.
The phases advance in every sample period, also while RUN is 0.

The quarter-wave table of lane *L* holds 512 words ``T[k] = {S[15:0], C[15:0]}``, both signed.
With ``q = phase[31:30]`` and ``k = phase[29:21]``, the unfolded cosine and sine are:

= ============ ============
q cos          sin
= ============ ============
0 C            S
1 -S           C
2 -C           -S
3 S            -C
= ============ ============

Negation is 16-bit two's complement, so -(-32768) is -32768. The table is written by the
host. The contents that give a clean tone are
``S = round(32767 sin((k + 0.5) pi / 1024))`` and ``C = round(32767 cos((k + 0.5) pi / 1024))``.

Coefficient and product
~~~~~~~~~~~~~~~~~~~~~~~

With the reflector gain ``g`` (16-bit signed, from 0 to 32767 as the update pass writes it):

* ``c_re = (g * cos) >>> 15`` and ``c_im = (g * sin) >>> 15``, both kept as bits [30:15] of the
  32-bit product (16-bit signed).
* ``y_re = I * c_re - Q * c_im`` and ``y_im = I * c_im + Q * c_re``, exact.

``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Output
~~~~~~

The products of all reflectors of all lanes are added exactly, giving ``s_re`` and ``s_im``.
Each is scaled by the register OUTPUT_SHIFT (``sh``, 0 to 31):

* ``v = s`` when ``sh = 0``, else ``v = (s + 2^(sh-1)) >>> sh`` (round half up);
* the output word is ``v`` clamped to the range -8192 to 8191.

From release 1.2, STATUS.OUTPUT_CLIPPED tells the host that OUTPUT_SHIFT is too small. It is
set by every output word whose ``v`` of I or of Q lies outside -8192 to 8191, one core_clk
cycle after that word enters the DAC FIFO and so before it reaches dac_d. A word formed
while the DAC side is in reset, or dropped by the DAC FIFO, sets it too. A ``v`` of exactly
8191 or -8192 is not clipped and does not set it. Release 1.1 reads the bit as 0.

While RUN is 0, every reflector contributes 0.

Chirps and the update pass
--------------------------

Each reflector has an active parameter set, which the lanes use, and a shadow set, which
the update pass fills:

===== ====== =====================================================
field bits   meaning
===== ====== =====================================================
tap   9      delay in samples
inc   32     phase increment per sample
third 32     ``(sext(inc) * 21846) >>> 16``, bits [31:0] (inc taken as signed)
gain  16     ``g`` above
start 32     phase at the chirp's first sample
===== ====== =====================================================

Trigger and swap
~~~~~~~~~~~~~~~~

chirp_trig is sampled at every rising core_clk edge. Let edge *E* be the first edge at
which a rising transition is sampled high. Three edges later (*E* + 3) the trigger is
taken if RUN is 1 and the core is out of reset in the cycle that begins at edge *E* + 1, as
for TRIG_FALLING, and no pass is running at *E* + 3. The core leaves reset two core_clk
edges after the CONTROL write that clears CORE_RESET takes effect. The swap then happens
at edge *B*, the first slot-0 edge at or after *E* + 3, and ``w = B - (E + 3)`` is 0, 1 or 2.
At *B* every reflector's active set is replaced by its shadow set, and its phase becomes
``start + w * third`` (modulo 2\ :sup:`32`), so that the phase at *B* is that of an NCO
started at *E* + 3. The sample taken at *B* is the first to use the new set. What remains is
the one-cycle step of sampling the trigger at core_clk.

A trigger taken while a pass runs, while an earlier taken trigger still waits for its
swap, or before the first pass after RUN was set has ended, is an overrun: it is ignored,
OVERRUN_COUNT counts it and STATUS.TRIGGER_OVERRUN is set. A trigger for which RUN is 0 or
the core is in reset in the cycle that begins at *E* + 1 is ignored without a count. A
trigger that has been taken leads to its swap at *B*, even if RUN is cleared in between. A
CORE_RESET that takes effect at edge *B* - 1 or earlier drops a taken trigger, which then
neither swaps nor counts. One that takes effect at *B* comes after the swap, which is
counted, and the reset then clears the new active set. A pass counts as running at *E* + 3
if its last shadow write happens at that edge or later. The trigger synchronizer is reset
by rst_n alone, so a chirp_trig level held across the end of a core reset is not a new
edge. If RUN is cleared and set again during a pass, the new pass starts when the running
one ends.

From release 1.4, CONTROL.TRIG_FALLING selects the polarity for radars whose trigger output
is active low. At 0 the trigger is the rising edge of chirp_trig, as above. At 1 it is the
falling edge, and edge *E* is the first edge at which a falling transition is sampled low.
Every rule of this section, of the update pass and of UPDATE_CYCLES applies to the falling
edge unchanged, so the swap and the pass follow it by the same number of cycles as they
follow a rising edge. An edge of the other polarity is not a trigger and is not counted as
an overrun. Releases before 1.4 read the bit as 0.

The polarity is applied after the synchronizer, and an edge is judged by the value that
TRIG_FALLING holds in the cycle that begins at edge *E* + 1. A CONTROL write updates
TRIG_FALLING at the same core_clk edge as RUN and the reset bits, so a write that takes
effect at edge *E* + 1 or earlier decides with its new value, and one that takes effect
later leaves the decision to the old value. Changing TRIG_FALLING while chirp_trig is
steady, high or low, takes no trigger and counts no overrun. The bit is reset by rst_n
alone. CORE_RESET leaves it unchanged, and while CORE_RESET is 1 triggers of either
polarity are ignored. A CONTROL write sets all five bits, so a host that uses falling edges
must write TRIG_FALLING as 1 with every later CONTROL write, such as the one that sets RUN.

The slot phase and the FIFO fill are fixed but not visible at the pins. A testbench finds
the sample in which a chirp takes effect from the first chirp after reset, and every later
chirp must then follow from its trigger time with the same alignment.

Update pass
~~~~~~~~~~~

A pass starts in the cycle after each swap, and also when RUN is set (or the core leaves
reset with RUN at 1). It visits reflectors 0 to 3 * LANES - 1 in order and ends with the
last shadow write, 39 + ``w`` core cycles after edge *E* of the trigger (two lanes, see
Three lanes). Its length is fixed, so UPDATE_CYCLES depends only on ``w``. For reflector
*r*, from its registers (below) as they are at the start of the pass:

* Map point: ``a = AZ[15:11]``, ``fa = AZ[10:0]``, ``e = EL[15:13]``, ``fe = EL[12:0]``. The
  reflector is in the map when ``a <= 30`` and ``e <= 6``.
* RCS points ``P00 = R(m, a, e)``, ``P10 = R(m, a+1, e)``, ``P01 = R(m, a, e+1)``,
  ``P11 = R(m, a+1, e+1)``, where ``m = CONFIG.MAP`` and ``R`` is the RCS table (unsigned 16 bits).
* ``top = P00 + ((P10 - P00) * fa >>> 11)``, ``bottom = P01 + ((P11 - P01) * fa >>> 11)``,
  ``v = top + ((bottom - top) * fe >>> 13)``.
* ``gain = (v * GAIN) >> 17``, or 0 when the reflector is muted.
* ``tap = RANGE[23:15]``.
* ``beat = (RANGE * BEAT_SLOPE) >> 8``, bits [31:0]; ``inc = (DOPPLER + beat) mod 2^32``.
  BEAT_SLOPE is taken at the start of the pass.
* ``start = PHASE``.

The reflector is muted when CONFIG.ENABLE is 0, when it is out of the map, or when its
MAP_ERROR or RANGE_ERROR flag is set. Out of the map sets MAP_ERROR. The pass then writes
back ``RANGE + sext(RANGE_STEP)`` modulo 2\ :sup:`24`, ``AZ + sext(AZ_STEP)`` and
``EL + sext(EL_STEP)`` modulo 2\ :sup:`16`, and ``PHASE + PHASE_STEP`` modulo 2\ :sup:`32`.
A RANGE write-back that wraps sets RANGE_ERROR. The write-back happens for every
reflector, muted or not. A flag set in a pass mutes the reflector from that pass on, so a
RANGE_ERROR set by a pass's write-back also mutes the shadow set that the same pass writes.
The pass takes the flags as they stand after the swap cycle. A flag cleared in the swap
cycle is seen by that pass, and one cleared later unmutes the reflector from the next
pass.

PHASE_STEP carries the carrier phase change per chirp of a moving reflector
(4 pi times the range change per chirp over the wavelength, scaled to 2\ :sup:`32` per turn),
so that a radar sees the velocity from chirp to chirp as well as within a chirp.

Host writes during a pass
~~~~~~~~~~~~~~~~~~~~~~~~~

A host write to a reflector register that reaches the core while a pass runs is held and
applied in the cycle after the pass ends, so the pass works on the values from before it.
A write applied in the swap cycle is seen by that pass. Writes to global registers are
applied at once. A host read of a reflector register during a pass returns the value
before or after that reflector's write-back, and either is correct.

SPI
---

Mode 0: spi_sck is low while spi_cs_n is high, the host changes spi_mosi on the falling
edge, and both sides sample on the rising edge. Bits are sent most significant first.
Raising spi_cs_n ends a frame and discards a partly shifted word.

=========== ======================================================================= ====
frame       bits, in order                                                          total
=========== ======================================================================= ====
write       0, ADDRESS[14:0], DATA[31:0], then optionally DATA for ADDRESS+1, ...    48+
read        1, ADDRESS[14:0], 8 dummy bits, STATUS[7:0], DATA[31:0]                  64
=========== ======================================================================= ====

In a write frame each complete 32-bit word is applied to its address, and further words go
to consecutive addresses (a burst). A register write that no pass holds takes effect at
the fourth or fifth core_clk edge after the rising spi_sck edge of its word's last bit. A
read frame returns one word. spi_miso is 0 outside the STATUS and DATA fields. The read
STATUS byte is:

==== ========= ==================================================================
bit  name      meaning
==== ========= ==================================================================
7    READY     DATA holds the word read; 0 if the core had not answered in time
6    REFUSED   the word is a table that is in use (below); DATA is 0
5:0            0
==== ========= ==================================================================

The eight dummy bits (400 ns at 20 MHz) cover the slowest read, a table word, with margin.
A read of an unused address returns READY and zero data. A write to an unused address or
a read-only register is ignored.

Table access
~~~~~~~~~~~~

========================= ============================ ==================================
table                     open for access              otherwise
========================= ============================ ==================================
sine table of every lane  while CONTROL.RUN is 0       write dropped, read REFUSED
RCS banks                 while no pass runs           write dropped, read REFUSED
========================= ============================ ==================================

Both tables are also closed while CORE_RESET is 1. A refused access also sets
STATUS.TABLE_REFUSED. The pass starts in the cycle after the swap: an RCS access that the
core takes in the swap cycle completes before the pass reads the banks, and one that
arrives in the pass's first cycle is refused. A refused read returns STATUS 0xC0 and zero
data, and a read not answered in time returns STATUS 0x00 and zero data. A read frame cut
off before its STATUS byte still performs the read.

Register map
------------

Addresses are word addresses. Unlisted bits read 0. Reset values apply after rst_n.

Global registers
~~~~~~~~~~~~~~~~

======= ================ ===== ============ ==================================================
address name             type  reset        bits
======= ================ ===== ============ ==================================================
0x0000  ID               RO    0x52540100+L [7:0] LANES, [15:8] 0x01, [31:16] 0x5254
0x0001  CONTROL          RW    0            [0] RUN, [1] CORE_RESET, [2] ADC_RESET,
                                            [3] DAC_RESET, [4] TRIG_FALLING (release 1.4)
0x0002  OUTPUT_SHIFT     RW    13           [4:0] ``sh``
0x0003  BEAT_SLOPE       RW    0            [15:0] unsigned
0x0004  STATUS           W1C   0            sticky: [0] ADC_UNDERFLOW, [1] ADC_OVERFLOW,
                                            [2] DAC_UNDERFLOW, [3] DAC_OVERFLOW,
                                            [4] TRIGGER_OVERRUN, [5] TABLE_REFUSED,
                                            [6] OUTPUT_CLIPPED (release 1.2);
                                            live: [8] PASS_BUSY, [9] ADC_FIFO_RUNNING,
                                            [10] DAC_FIFO_RUNNING
0x0005  OVERRUN_COUNT    RO    0            [7:0] saturating; any write clears it
0x0006  CHIRP_COUNT      RO    0            [15:0] swaps since reset, wrapping
0x0007  REFLECTOR_FLAGS  W1C   0            [8:0] MAP_ERROR per reflector, [24:16] RANGE_ERROR
0x0008  UPDATE_CYCLES    RO    0            [7:0] core cycles from edge *E* of the trigger
                                            that caused the last swap to the last shadow
                                            write of its pass; overruns leave it alone
======= ================ ===== ============ ==================================================

W1C bits are cleared by writing 1. An event in the same cycle as the clear of its bit
wins, so the bit stays set. A write to OVERRUN_COUNT in the cycle of an overrun leaves it
at 1. The FIFO bits are set in the core_clk domain within a few
cycles of the event.

Reflector registers
~~~~~~~~~~~~~~~~~~~

Reflector *r* (0 to 3 * LANES - 1) has its registers at 0x0100 + 16 *r* + offset. All are RW
and reset to 0.

====== =========== ===== ===================================================================
offset name        bits  meaning
====== =========== ===== ===================================================================
0      CONFIG      4     [0] ENABLE, [3:1] MAP (0 to 7)
1      RANGE       24    unsigned, 2\ :sup:`-15` sample units; advanced by the pass
2      RANGE_STEP  16    signed, per chirp
3      AZ          16    unsigned, azimuth cell in [15:11], fraction in [10:0]; advanced
4      AZ_STEP     16    signed, per chirp
5      EL          16    unsigned, elevation cell in [15:13], fraction in [12:0]; advanced
6      EL_STEP     16    signed, per chirp
7      DOPPLER     32    phase increment per sample for the radial velocity
8      GAIN        16    unsigned
9      PHASE       32    carrier phase at the next chirp; advanced
10     PHASE_STEP  32    carrier phase change per chirp
====== =========== ===== ===================================================================

Tables
~~~~~~

=============================== ========================= =====================================
address                         table                     data
=============================== ========================= =====================================
0x1000 + 0x200 * L + k          sine table of lane L      ``{S[15:0], C[15:0]}`` of entry k
0x2000 + 256 * m + 32 * e + a   RCS point of map m        [15:0] unsigned, a 0 to 31, e 0 to 7
=============================== ========================= =====================================

Point (a, e) of map m is stored in bank {e[0], a[0]} at word {m, e[2:1], a[4:1]}, so the four
points of a cell are in four banks and are read in one access.

Resets
------

rst_n resets the whole chip to the values above. It leaves the sine tables and the RCS
banks undefined, and a host loads them after every chip reset. While it is low, dac_clk is
held high and dac_d is 0, so the dac_clk low phase in which rst_n falls can be cut short.
The DAC must treat a chip reset as a restart of the stream. It is synchronized into each
clock domain (asserted at once, released by two registers of that clock). The SPI logic
has no synchronizer because spi_sck stops between frames. Its bit counter and shift
register are cleared while spi_cs_n is high or rst_n is low. Its frame, request and answer
registers are cleared by rst_n alone, so a frame acts exactly once even when spi_cs_n
rises right after the last bit.

Each CONTROL reset bit holds one domain in reset while it is 1. The registers, STATUS
included, are never reset by them.

============ ================================================================================
bit          effect while set, and after it is cleared
============ ================================================================================
CORE_RESET   Lanes, combiner, chirp control and update pass are held in reset: active and
             shadow sets are zero, a running pass is dropped, triggers are ignored. Both
             pointers of both FIFOs are cleared, so no stale word survives. After release
             the FIFOs start again at a fill of two and, with RUN at 1, a first pass runs.
ADC_RESET    The capture registers and both pointers of the ADC FIFO are cleared and no
             sample is accepted. The core processes zero samples until the FIFO has
             started again.
DAC_RESET    Both pointers of the DAC FIFO are cleared and dac_d carries zero words.
             dac_clk and the launch registers keep running, so no short pulse or stopped
             clock reaches the DAC. Words resume after the FIFO has started again.
============ ================================================================================

FIFO errors
-----------

Each FIFO checks its fill when it is read and written. A reader that finds the FIFO empty
sets the UNDERFLOW bit, a writer that finds it full sets the OVERFLOW bit and drops the
word. Either event restarts that FIFO: both pointers are cleared, as for a reset of one
side, and the reader sends zeros until it observes a fill of two again. With locked clocks
neither event occurs. A stopped or fast adc_clk causes them.

Each stopped adc_clk period leaves the ADC FIFO one sample emptier and the DAC FIFO one word
fuller, because the core keeps reading the one and writing the other. These fills stay until
that FIFO restarts.

The first stop after rst_n, or after ADC_RESET with DAC_RESET, has these effects. A stop of
one period sets no bit. A stop of two or three periods sets ADC_UNDERFLOW alone and makes
the latency longer by the stop's length. A longer stop also sets DAC_OVERFLOW and restarts
both FIFOs, and in the first periods after adc_clk runs again either FIFO can restart once
more. After a CORE_RESET that has moved the latency one period down (Latency), a first stop
of four periods sets ADC_UNDERFLOW alone and makes the latency four periods longer.

Later stops add to the fills that earlier ones left, so a stop of any length can then set
either bit or both, and can make the latency longer or shorter. After any stop, on the old
edge grid or at a new phase, the latency is constant from chirp to chirp again and lies
between 10.5 and 15.5 periods. Writing CONTROL with ADC_RESET and DAC_RESET set, and then
with both clear, restarts both FIFOs and brings back the latency of a fresh start at the
present adc_clk phase.

Test
----

In scan test ``test_mode`` is 1. It bypasses the reset synchronizers so that rst_n resets
every register directly, and it holds the SPI clear inactive. ``scan_en`` selects shift.
There are five chains: three on core_clk, one on adc_clk (falling-edge registers first) and
one on spi_sck.

Three lanes
-----------

The derivative ``ramie9`` is built with ``LANES = 3`` and holds OUTPUT_CLIPPED and
TRIG_FALLING. Its pins, pin timing, sample stream, arithmetic, latency, SPI frames, resets
and every rule above are those of ``ramie``. Only these figures depend on ``LANES``:

================================== ====================== ======================
item                               ``ramie``, two lanes   ``ramie9``, three lanes
================================== ====================== ======================
reflectors *r* = 3\ *L* + *s*      0 to 5                 0 to 8
ID                                 0x52540102             0x52540103
reflector registers                0x0100 to 0x015A       0x0100 to 0x018A
sine tables                        0x1000 to 0x13FF       0x1000 to 0x15FF
REFLECTOR_FLAGS, MAP_ERROR         [5:0]                  [8:0]
REFLECTOR_FLAGS, RANGE_ERROR       [21:16]                [24:16]
last shadow write after edge *E*   39 + ``w`` cycles        48 + ``w`` cycles
================================== ====================== ======================

Reflector addresses beyond the last reflector (up to 0x01FF) and sine table addresses
beyond the last lane (up to 0x1FFF) are unused, and REFLECTOR_FLAGS bits of reflectors
that do not exist read 0. UPDATE_CYCLES reports the pass as above, and the workload run
prints ``FIGURE reflectors`` as 9.
