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
