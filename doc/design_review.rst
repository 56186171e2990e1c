Ramie design review
===================

The plan was reviewed before design work by reviewers who had no part in it and who had
only the requirements and the plan. They worked concrete cases through it, recomputed its
budgets and reported the faults they could show, each with its failing case (DR1 to DR8).
A second review, of the plan as fixed after the first, found six more (R1 to R6). Every
fix below is part of the specification now, in this plan or in *Ramie interface*. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Tap *t* read *p* - 1 - *t*. A slot-0 reflector at tap 511 then reads word *p* while
       port A writes it, and the two-port macro leaves that word undefined.
     - high
     - Tap *t* reads *p* - *t*, and tap 0 in slot 0 is served from the write data
       register. The ports never meet, all 512 taps are valid, and one period of latency
       is saved.
     - ``test=dr1_taps`` (each slot at taps 0, 1, 510 and 511), assertion in the delay-line
       wrapper
   * - DR2
     - With RUN clear after reset the lane and engine clock gates are closed. An SPI
       write to a sine or RCS word reaches its macro without a clock edge, and no table
       ever loads.
     - high
     - The enable of each gate also covers a pending SPI access to the tables behind it.
     - ``test=dr2_tables`` (every table word loaded with RUN clear and read back, then
       DAC words that use every word), on the RTL and on both netlists from random and
       all-ones starts (``signoff run --only gatesim``)
   * - DR3
     - After uncertainty the DAC window is -0.95 to +0.25 ns. At 8 pF and the slow corner
       the pads spread the offset by 1.10 ns, and the launch register and XOR add about
       0.13 ns.
     - high
     - 30 mA pads on all DAC pins, the XOR beside its pad, launch registers on common
       leaf buffers. Both forwarded-clock structures are timed, the smaller spread is kept and
       its delay is set by script at both corners. A miss stays listed with its figure.
     - both structures timed on two clock-tree databases, one corner a session, spreads in
       ``runs/dac_clock.rst`` (the register pair and XNOR kept); three rebuilds of the port on
       the routed database judged by ``signoff run --only timing``, ``runs/dac_window.rst``
       (pad drivers, a clock branch of its own and edge delays kept); the kept structure
       timed by the whole sign-off runs, ``runs/signoff_route3.rst`` and
       ``runs/signoff_route4.rst``, where the miss stays listed
   * - DR4
     - Sign-off holds port registers within 0.75 ns of the mean adc_clk arrival. With the
       groups built apart (258 registers west, 74 east, 1.2 ns trunk) the east launch
       registers sit 0.93 ns from it, and one scan chain joins the groups.
     - high
     - One balanced adc_clk tree with both groups at one insertion delay within 0.3 ns
       and at most 0.3 ns skew in each group. The chain link between the groups gets hold
       repair.
     - ``signoff run --only timing`` (adc_clk port skew at every corner, shift-mode hold),
       skew table in ``runs/``
   * - DR5
     - ``out_fifo`` with write pointer 13 and read pointer 10. A core reset clears only the
       write pointer, the reader sees a fill of 6 and sends three stale words without an
       underflow.
     - high
     - A reset of either side clears both pointers. It is asserted into both sides and
       released through each side's synchronizer, and the reader sends zeros until the
       start fill.
     - ``test=resets``
   * - DR6
     - rst_n rises while spi_sck is stopped. A reset synchronizer on spi_sck releases only
       after two sck edges, and the first frame loses two bits.
     - high
     - No reset synchronizer on spi_sck. The shifter is cleared while spi_cs_n is high or
       rst_n is low and is released by spi_cs_n falling, timed as recovery. rst_n must be
       high one SPI period before spi_cs_n falls.
     - ``test=resets`` (a write and a read-back as the first frame after each reset)
   * - DR7
     - The load of read data was enabled by a bit count, with no synchronizer from
       core_clk. An RCS read during a pass could take 64 cycles (11 SPI bits).
     - high
     - A read frame has eight dummy bits. A ready toggle synchronized by spi_sck qualifies
       the load, a late answer clears READY, and a table that is in use refuses the read.
     - ``test=access_rules`` (register and RCS reads in every cycle around a pass),
       ``signoff run --only crossings``
   * - DR8
     - The trigger is sampled 8.3 to 16.7 ns after its edge, and the swap then waits 0 to
       2 cycles for slot 0. A reflector at 10 MHz restarts with up to 90 degrees of
       difference from chirp to chirp.
     - medium
     - The swap carries the slot wait, and each lane adds the wait times a third of the
       increment to the start phase. The one-cycle step of trigger sampling remains and
       is stated.
     - ``test=dr8_trigger_step``
   * - R1
     - spi_cs_n rises right after the last bit and clears the frame and its toggle before
       core_clk has taken them. A write is lost or doubled, and the ready synchronizer
       gives a false ready in the next frame.
     - high
     - spi_cs_n clears only the bit counter and the shift register. The frame registers,
       the request toggle and the answer synchronizer are cleared by rst_n alone.
     - ``test=access_rules`` (frames cut off after the last bit), ``test=resets``,
       ``signoff run --only crossings``
   * - R2
     - Nothing advances the start phase from chirp to chirp, so the radar measures zero
       velocity. A target at 10 m/s seen at 77 GHz with 50 us chirps should turn by about
       92 degrees per chirp.
     - high
     - PHASE and PHASE_STEP for each reflector. The pass writes PHASE as the start phase
       and advances it by PHASE_STEP.
     - ``test=moving`` (carrier phase across chirps)
   * - R3
     - A FIFO start fill of one leaves no margin for the synchronizer. With locked clocks
       and an unknown phase the observed fill varies by one, and false underflows follow.
     - high
     - Both FIFOs start at an observed fill of two. The ``out_fifo`` budget is 4 periods
       and the latency budget 13 of 16.
     - every run with a random clock phase, ``test=workload`` latency figures,
       ``test=fifo_errors``
   * - R4
     - A DAC-side soft reset puts a short pulse on dac_clk, then stops it, and cuts a
       data bit short.
     - medium
     - dac_clk and the launch registers are reset by rst_n only. DAC_RESET forces zero
       words synchronously ahead of them.
     - ``test=resets``
   * - R5
     - The plan did not say which dac_clk edge launches I, and an inverted clock invites
       an I/Q swap.
     - medium
     - I leaves on the rising dac_clk edge and Q on the falling edge.
     - every run, which separates I and Q by the dac_clk pin
   * - R6
     - An SPI write to a moving reflector's position during a pass is overwritten by the
       pass's write-back and lost.
     - medium
     - Reflector register writes that arrive during a pass are held and applied when it
       ends. A write in the swap cycle is seen by that pass.
     - ``test=pass_writes`` (a write in every cycle of a pass)

The first review also recomputed these items and found that they hold: the area on a
1,520 um core, the macro sketch (no overlap, channels as stated), the pad ring (19 slots
a side, east and south full), the SRAM read path (about 0.78 ns left), the ADC window
(0.7 ns or more each side), SPI timing, core_clk insertion (about 3.2 ns) and IR drop. It
estimated the latency at 14 to 16 periods before the DR1 bypass, so the latency is measured
from the first bench run on and held at or below 16 with margin.

A later change to the architecture is reviewed in the same way before it is built.

Release 1.4
-----------

The plan of release 1.4 puts spare cells into the base, makes ECO 1 on it and then ECO 2,
CONTROL.TRIG_FALLING, in metal alone on ECO 1's database. One review of that plan against
release 1.3 found five faults (M1 to M5), folded into the plan before it was built. It
found that the trigger change itself holds: an edge formed from the synchronizer's output
and its registered previous value, each taken through the polarity, cannot fire while
chirp_trig is steady. The rows T1 to T6 are the hazards of the change and the tests that
cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Spare scan registers left out of the chains. The project's scan check counts every
       scan register in the netlist, so 79 unchained spares read as chains holding 5,803 of
       5,882 registers, and the checks fail on all three databases.
     - high
     - Every spare register is stitched into the chain of its strip, with D tied.
     - the project's scan shift check on route-18 (chains of 1790, 1789, 1789, 322 and 145
       registers, the 34 spares among them)
   * - M2
     - Spare registers made dont_touch after global placement stop the tree builder
       (ODB-0370). A spare kept off the tree needs a leaf with a free load later, and the
       leaves are full at fanout 8 with core_clk skew at 0.582 of 0.6 ns.
     - high
     - Spare registers are balanced sinks of the free-running core_clk tree and not
       dont_touch. Using one changes no leaf's load.
     - the tree stage of route-18, whose spare registers are sinks of the core_clk tree,
       and the project's skew check there (0.470 ns at slow; 0.626 ns on route-16, before
       the clock gate copies kept to one side of each SRAM, ``runs/release_14.rst``)
   * - M3
     - A long ECO wire needs antenna repair. The base's repair adds a diode and moves
       fillers, or jumps to Metal5, and breaks either the base layers or the held layers.
     - medium
     - Each spare module has a diode. ECO 2's antenna repair connects spare diodes or
       changes layers within Metal2 to Metal4, with the fill held.
     - frozen base_layers and placement, and the antenna check, of signoff-trig-18
   * - M4
     - The router moves neighbours and the core_clk trunk, whose non-default rule reaches
       Metal5, and ECO 1's stage routes trunk nets whole, so a first attempt changes Metal5
       and can shift skew. The fallback also contradicted the exit condition.
     - high
     - Every net that keeps its pins is held as special wiring from the DEF, and only the
       changed nets are routed and spliced back, from the first attempt. The exit
       condition accepts a listed held-layers row if the fallback is taken after three
       attempts.
     - the frozen layers items of signoff-trig-18, all passed (Metal5 to TopVia2
       unchanged; on trig-16e one net's Via4 and Metal5 piece changed after three
       attempts), ``runs/eco_trig.rst``
   * - M5
     - Spares at 1.5% of the cell area with their tie cells push ramie-clip to about
       801,600 um2 against the 801,000 um2 goal.
     - medium
     - Spares with their ties at most 1% of the cell area (about 7,900 um2).
     - the cell_area_um2 goal of signoff-18, signoff-clip-18 and signoff-trig-18 (792,739,
       792,962 and 792,962 um2)
   * - T1
     - The bit toggles while chirp_trig is steady, high or low, and a trigger or an
       overrun is taken.
     - high
     - The edge compares the synchronizer output and its previous value, both through the
       polarity of the same cycle, so a steady line never shows an edge.
     - ``test=trig``, toggles with the line steady in both directions, between and inside
       passes
   * - T2
     - An edge shows in the cycle in which the bit changes and is taken twice or lost.
     - medium
     - The value that the register holds in cycle *E* + 1 decides (*Ramie interface*,
       Trigger and swap).
     - ``test=trig``, edges swept from -4 to +16 cycles around each change; a polarity
       register one cycle late is not caught at the pins
   * - T3
     - Falling edges are taken a cycle later or earlier than rising ones, so the latency
       moves with the polarity.
     - high
     - The polarity is applied after the synchronizer and the taking rule is shared.
     - ``test=trig``, 15 edge positions across a sample period in each polarity, equal
       pin-to-word time and UPDATE_CYCLES
   * - T4
     - A gate in front of the synchronizer's first stage makes the trigger glitch or go
       metastable at the polarity change.
     - high
     - No logic ahead of the synchronizer.
     - the crossings check of signoff-trig-18
   * - T5
     - Overrun, RUN and reset rules miss the falling edge.
     - medium
     - The overrun and taking rules use the same edge signal for both polarities.
     - ``test=trig``, falling edges inside a pass, while a swap waits, with RUN at 0 and
       around the end of a pass
   * - T6
     - CORE_RESET clears the bit, or a host's later CONTROL write (setting RUN) clears it.
     - medium
     - The bit is reset by rst_n alone. A CONTROL write sets all five bits, and the host
       must keep bit 4 (*Ramie interface*, Trigger and swap).
     - ``test=trig``, read-back through every reset bit and after rst_n; the workload with
       the bit written 0 gives release 1.3's DAC words

Release 1.5
-----------

The plan of the derivative ``ramie9``, release 1.4's product with ``LANES = 3`` on an
outline of its own, was reviewed against release 1.4 for faults in ordinary operation, at
limits and mode changes, and against its budgets. Three faults (D1 to D3) were folded into
the plan (*Ramie plan*, Nine-reflector derivative) before the build. The review found that
these hold: the RTL at ``LANES = 3`` (the combiner's width, the widths of the shadow lane
and reflector indices, and an update pass of 50 of 64 cycles with the interval counter
reaching 14), the macro area (872,347 um\ :sup:`2`), the outline under the die ceiling of
6,580,000 um\ :sup:`2`, the scan chains of about 2,400 registers, the latency budget and
the static drop.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Three lane rows of 220 um with two 400 um channels take 1,460 um of the 1,880 um core
       height. Two lanes then share one channel at about 97% placement density, and a
       channel for each row leaves 21 um.
     - high
     - Each lane is stacked as in the base, its sine table facing its delay line across a
       150 um channel, and the three lanes form one column at the east side with their
       multipliers in a band west of it. The plan carries a fit table of cell area and
       density for each region.
     - the fit table of *Ramie plan* (Nine-reflector derivative, Fit), measured on the
       global placement of ramie9-t1 (densest region 0.49 against 0.60), with that
       placement's congestion map and picture
   * - D2
     - With lane rows the west part is 598 um wide against the 634 um that the RCS cluster
       needs. The cluster then covers the pad fronts of adc_d[11:9] at the derivative's
       100 um slot pitch, and the north control pads face macros, so ``regs`` and
       ``spi_slave`` cannot sit under them.
     - high
     - With the east column the west part is 1,053 um wide. The RCS cluster stands at
       x = 100 to 614 um, 100 um from the west edge and under a 111 um north band, so every
       signal pad faces free core edge and adc_d[11:9] keep their capture registers in the
       west band.
     - the pad-facing table of *Ramie plan* (Nine-reflector derivative, Pad ring), and the
       ADC lane table and adc_clk capture skew of the project's checks on the derivative's
       final database (ramie9-t2: capture skew 0.171 ns at slow; the lane table fails at
       0.684 ns from hold delay cells in some lanes only, not from the floorplan)
   * - D3
     - The farthest core_clk sinks move from about 2.9 to 3.4 mm from the corner pad. At
       the base's 0.7 ns per mm of trunk, with its trees at 2.949 to 3.301 ns, insertion
       extrapolates to 3.3 to 3.65 ns against 3.5 ns, and a skew budget of 0.4 ns lay
       below the base's own 0.470 ns.
     - high
     - The trunk branches to the sink centre of each lane region and of the west part,
       with the branches balanced at their start. The budgets are 3.2 ns of insertion and
       0.5 ns of skew at slow, and the clock stage runs on the first trial placement before
       the outline and the lane column are fixed.
     - core_clk insertion and skew on the trial's clock tree (ramie9-t1: 3.207 and 0.547 ns
       at slow, 1.664 and 0.391 ns at fast, against 3.59 ns insertion for the base's
       trunk), and the project's checks on the derivative's final database (ramie9-t2:
       3.168 and 0.527 ns at slow, 1.408 and 0.237 ns at fast; skew 0.027 ns over the
       budget, under the limit)
