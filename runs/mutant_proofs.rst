Mutant proofs
=============

The mutants check of the sign-off command leaves survivors that no bench run catches. Each
one is listed in ``signoff/pending`` with the reason that it cannot be seen. Where that
reason rested on reading the RTL alone, ``scripts/prove_mutants.sh`` now proves it: the
mutant is written into a copy of its module, both copies are put side by side from the same
reset, and ABC's ``pdr`` must prove that no input sequence makes any output differ.

Method
------

Each proof is a miter of the original and the mutated module in one cycle model of
core_clk. The kit's clock gate cell is replaced by its latch-and-AND function, and Yosys's
``formalff`` turns the gates into enables. Reset is asserted in the first cycle, scan_en is
held low, every other input is free in every cycle unless a section below says otherwise,
and registers without a reset start anywhere. An SRAM port is replaced by a stand-in whose
read value is a free input shared by both copies, so the copies must also make the same
accesses. The update engine's five multipliers are taken as any function that agrees on
equal operands.

For the update engine, every output counts in every cycle except shadow_slot and
shadow_data (only while shadow_write is high) and rcs_read_data (only while rcs_done is
high). Side proofs show that both lanes ignore the shadow outputs while shadow_write is low
and that regs ignores rcs_read_data while rcs_done is low, and a netlist query shows that
ramie_core gives these outputs no other reader. For regs, every output counts in every
cycle.

A proof that pdr does not finish within ``PROOF_SECONDS`` (3,600 s by default) fails the
script, and so does a control mutant that the proof does not see.

Runs
----

prove-mutants-1 ran on the RTL of c5f6981 (unchanged at a325a92) and on the patched copy
of release 1.2. prove-mutants-2 added survivor 24 of the ramie-clip draw, which exists
only in the patched copy, with a control that holds the same term at 0. prove-mutants-3 ran
the landed script on ``rtl/`` and on the patched copy of d6df315 (the commands of ``make
prove-mutants`` and ``make prove-mutants-clip``), side by side on 3 threads each while a
flow run used 8, and took 14 and 18 minutes. Both printed PASS prove_mutants, and on
``rtl/`` the script printed that it skipped 24, which the released RTL does not contain.

.. list-table::
   :header-rows: 1
   :widths: 12 18 34 18 18

   * - mutant
     - module
     - change
     - prove-mutants-1 / -2
     - prove-mutants-3 (1.1 / 1.2)
   * - 93
     - upd_engine
     - bit 2 of the interval forced to 0 while no pass runs
     - proved, 423 s
     - proved, 423 / 525 s
   * - 96
     - upd_engine
     - engine clock gate enabled while idle
     - proved, 448 s
     - proved, 611 / 542 s
   * - 100
     - upd_engine
     - shadow slot counter without reset
     - proved, 298 s
     - proved, 403 / 438 s
   * - 103 (control)
     - upd_engine
     - late_read without reset
     - seen in cycle 0
     - seen in cycle 0 / cycle 0
   * - 24
     - regs
     - ``state != STATE_RCS`` held at 1 in status_read
     - proved, 366 s
     - skipped / proved, 576 s
   * - 24 at 0 (control)
     - regs
     - the same term held at 0
     - seen in cycle 5
     - skipped / seen in cycle 5

Runs that had to fail did so. A visible variant of 93 and a limit of 20 s each failed
prove-mutants-1. For prove-mutants-2, a copy of regs whose is_global decode ignores address
bits 14 to 11, so that an RCS address can decode as a global register, failed the proof of
24 in cycle 6, and a limit of 60 s left it undecided, which also failed. The edit of each
mutant must match its text exactly once, or the script stops.

Survivors 2 and 91
------------------

Survivor 2 inverts bit 0 of the constant in ``interval < 4'(REFLECTORS)`` of address_stage,
so the update engine also reads the four RCS banks in interval 6, as for a seventh
reflector. The shadow write of that slot would fall in step 38 (step is 3 * interval +
phase), after the pass ends in step 35, so no shadow set takes the extra words. The words do
stay behind. They reach rcs_word in step 22 and the interpolation multiplier from step 23,
and the next pass reads rcs_word in its steps 1 and 2, before its own first read arrives.
The harness of 93, 96 and 100 compares every bank access and these registers, and it sees
survivor 2 in cycle 22.

The engine harness built with ``-D PASS_RULES`` compares the same ports in the same way and
less inside the engine. Bank accesses must agree except in step 20, where only the mutant
reads. A bank's read register counts while both copies last read that bank together, its
rcs_word one engine clock later, a bank address while the bank is enabled and the write data
while it is written. The multiplier, gain and shadow registers count only in the steps in
which they hold values of reflectors 0 to 5 of the running pass.

At the engine's ports the extra words can be seen, but only when the inputs break the
engine's own assertions. A host RCS access that begins in step 1 of a pass takes reflector
0's read, and reflector 0 then interpolates three words that the previous pass left in the
banks. The proof therefore takes both assertions as rules on the inputs: no pass starts while
one runs, and a host RCS access begins in step 0 of a pass at the latest. A trace counts up
to its first break. A second proof, engine_rules, shows that the core keeps both rules. Its
model holds one chirp_ctl with regs, the update engine, the reset synchronizers and the slot
counter, connected as in ramie_core, and every other input of these blocks is free (the SPI
requests, chirp_trig, the table answers of the lanes and the FIFO flags). The control of
survivor 2 inverts bit 1 of the same constant, so that reflectors 4 and 5 get no RCS read.
The control of engine_rules is a copy of regs whose RCS lock ignores pass_busy.

Survivor 91 holds run_go at 1 in ``!run_go``, so run_request is never set, and a RUN rise
that arrives while a pass is busy or pending starts no pass after it. RUN can rise inside a
pass only if it also fell inside it, which takes two CONTROL writes. The proof puts two copies
of chirp_ctl into the model of engine_rules. Both see the same inputs and the loop follows
the first copy, so the comparison holds up to the first cycle in which the copies differ.
The seven outputs of chirp_ctl count in every cycle, and so do its registers, with run_request
of the first copy held to 0.

With every input free, two host requests can execute a few cycles apart and survivor 91 is
seen. The proof therefore lets request_toggle, the input of the request synchronizer in regs,
change at most once in 48 core_clk cycles. spi_slave changes request_toggle at bit 15 of a
read frame and at bit 47 of a write word (every 32 bits in a burst), so two changes are at
least 16 spi_sck periods apart. At 20 MHz on spi_sck and 120 MHz on core_clk that is 96
cycles, less the one cycle that the synchronizer can take. This spacing is an assumption of
the proof, which does not model the spi_sck domain. The control of survivor 91 holds run_go
at 0 in the same term, and survivor 91 itself must be seen with changes 32 cycles apart.

prove-mutants-4 ran the script, as changed for these proofs, on ``rtl/`` at 04302fc and on
the patched copy of release 1.2 made from the same commit with ``eco/clip_rtl.patch`` (the
RTL that ``make prove-mutants-clip`` reads). The two runs went one after the other on 3
threads while other jobs used most of the other cores. Both printed PASS prove_mutants,
after 438 s and 581 s. The times are pdr's own (dprove's for the side proofs), after scorr
for survivor 2.

.. list-table::
   :header-rows: 1
   :widths: 26 28 23 23

   * - proof
     - model
     - prove-mutants-4, 1.1
     - prove-mutants-4, 1.2
   * - 93
     - upd_engine
     - proved, 156 s
     - proved, 158 s
   * - 96
     - upd_engine
     - proved, 208 s
     - proved, 227 s
   * - 100
     - upd_engine
     - proved, 141 s
     - proved, 150 s
   * - 103 (control)
     - upd_engine
     - seen in cycle 0
     - seen in cycle 0
   * - 2
     - upd_engine with its rules
     - proved, 241 s
     - proved, 227 s
   * - 2 with bit 1 inverted (control)
     - upd_engine with its rules
     - seen in cycle 16
     - seen in cycle 16
   * - 91
     - control loop, 48 cycles
     - proved, 59 s
     - proved, 56 s
   * - 91 with run_go at 0 (control)
     - control loop, 48 cycles
     - seen in cycle 8
     - seen in cycle 8
   * - 91 (control)
     - control loop, 32 cycles
     - seen in cycle 101
     - seen in cycle 72
   * - 24
     - regs
     - skipped
     - proved, 163 s
   * - 24 at 0 (control)
     - regs
     - skipped
     - seen in cycle 5
   * - engine_rules
     - control loop
     - proved, 0.06 s
     - proved, 0.06 s
   * - engine_rules with the unlocked regs (control)
     - control loop
     - seen in cycle 10
     - seen in cycle 18
   * - lane_shadow_0, lane_shadow_1, regs_rcs
     - lane, regs
     - proved, 148, 145 and 7 s
     - proved, 141, 151 and 6 s

93, 96 and 100 took less than in prove-mutants-3 (156 against 423 s for 93). Their harness
now groups the bank registers apart for the new comparisons, which changes the model that
pdr searches but not what it compares.

The runs below were made by hand while the proofs were written, on the RTL of 04302fc
(unchanged since f45a2cd):

- With both rules dropped and only the engine's ports compared, pdr saw survivor 2 in cycle
  42 after 1,268 s. The trace starts a second pass in step 19 of the first and begins a host
  RCS access in step 1 of the second, so reflector 0 of the second pass interpolates words of
  the extra read and its shadow write in step 20 differs. This search is not in the script.
- Without the facts that both copies last read every bank in steps 3 to 21 of a pass and in
  the cycles of a host read, pdr proved survivor 2 in 700 s. With them it took 457 s, and
  226 s after scorr.
- Without the comparison of the chirp_ctl registers, pdr proved survivor 91 in 624, 912 and
  182 s with changes 48, 64 and 96 cycles apart, and left it undecided after 1,200 s at 95
  cycles (also after scorr, and interpolation after 600 s). dprove proved it at 95 cycles in
  346 s. With the comparison, pdr took 53 to 80 s at 40, 48, 64, 80, 95 and 96 cycles.
- Survivor 91 is proved with changes 38 cycles apart (108 s), which covers every wider
  spacing. At 37 to 33 cycles the harness fails, in cycles 190, 187, 112, 75 and 74. With
  only the outputs of chirp_ctl compared, bmc3 saw survivor 91 in cycles 45, 54 and 70 at
  16, 24 and 32 cycles, and not within 120 cycles at 40.
- The models of survivor 91 and of engine_rules also prove on the patched copy of release
  1.4 (91 in 49 s), where regs hands trig_falling to chirp_ctl.
- A limit of ``PROOF_SECONDS=30`` left 2 and 91 undecided, and the script failed.

Survivor 13 of the derivative
-----------------------------

The derivative's sources (``make ramie9-source``, three lanes with both ECO patches) leave
one survivor that the base does not have. Survivor 13 holds ``shadow_lane == 2'(index)`` in
the shadow_write connection of ramie_core at 1 for lane 2, so lane 2 also loads the shadow
words that the update engine sends to lanes 0 and 1. A pass writes the three slots of lane 0,
then of lane 1, then of lane 2, so lane 2's own words arrive last, and chirp_ctl starts no
swap while a pass runs.

The proof has two parts. The first puts two copies of every lane into the model of
engine_rules, one with the connection of ramie_core and one with the mutated term, and
compares their shadow sets in every cycle in which swap is high. Both copies load the same
shadow_data, so the model takes it as a free input, and the engine's datapath and the
reflector registers drop out. Slot k of lane 2 may differ from the first write of slot k in a
pass up to its own write, and the model also compares it at every other time. Four
invariants of the loop are proved with it: the engine is active exactly while pass_busy is
high, no swap or pass start comes while pass_busy is high, shadow_write is high in phase 2 of
intervals 6 to 14 alone, and the engine's shadow lane and slot count the writes of the pass.
With these the property is inductive, and scorr and then pdr prove it. The second part,
lane_swap_2, compares lane 2 with a copy whose shadow sets give free values in every cycle
without a swap, every output and SRAM access in every cycle (dprove). The script also checks
that the shadow entry is named in lane.sv only where it is declared, reset, loaded and read.
Together the two parts show that lane 2 gives the same outputs with the mutant as without it,
for every input sequence from reset with scan_en low.

The control 13-one holds the same term at 1 for lane 1 instead. Lane 1 then keeps the words
of lane 2, which the model sees at a swap.

prove-mutants-5 ran ``make prove-mutants-ramie9`` and then ``make prove-mutants`` on b4304e8,
each on 4 threads while other jobs ran on the machine. Both printed PASS prove_mutants, after
511 s and 444 s. On the derivative the script skips the six proofs of the update engine,
whose harness follows a pass of six reflectors. On ``rtl/`` it skips 13 and 24, and every
AIGER model it writes is the same as that of the script at d289865. The times are pdr's own,
after scorr for 13 and 2, and dprove's for the side proofs.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - proof
     - model
     - prove-mutants-5, ramie9
     - prove-mutants-5, 1.1
   * - 13
     - control loop, every lane twice
     - proved, 28 s
     - skipped
   * - 13 on lane 1 (control)
     - control loop, every lane twice
     - seen in cycle 54
     - skipped
   * - lane_swap_2
     - lane
     - proved, 138 s
     - skipped
   * - 93, 96, 100
     - upd_engine
     - skipped
     - proved, 167, 255 and 153 s
   * - 103 (control)
     - upd_engine
     - skipped
     - seen in cycle 0
   * - 2
     - upd_engine with its rules
     - skipped
     - proved, 260 s
   * - 2 with bit 1 inverted (control)
     - upd_engine with its rules
     - skipped
     - seen in cycle 16
   * - 91
     - control loop, 48 cycles
     - proved, 288 s
     - proved, 62 s
   * - 91 with run_go at 0 (control)
     - control loop, 48 cycles
     - seen in cycle 8
     - seen in cycle 8
   * - 91 (control)
     - control loop, 32 cycles
     - seen in cycle 103
     - seen in cycle 101
   * - 24
     - regs
     - proved, 460 s
     - skipped
   * - 24 at 0 (control)
     - regs
     - seen in cycle 5
     - skipped
   * - engine_rules
     - control loop
     - proved, 0.05 s
     - proved, 0.09 s
   * - engine_rules with the unlocked regs (control)
     - control loop
     - seen in cycle 10
     - seen in cycle 10
   * - lane_shadow_0 to 2, regs_rcs
     - lane, regs
     - proved, 153, 152, 148 and 18 s
     - proved, 160 and 161 s (two lanes), 8 s

The runs below were made by hand on the derivative's sources while the proof was written:

- With shadow_data from the engine and neither lane 2's window nor the loop's invariants,
  pdr had not finished after 500 s. With shadow_data free and lane 2's window but not the
  loop's invariants, pdr had not finished after 97 s, nor scorr and pdr after 67 s. These
  runs were stopped.
- Lane 2's term held at 0, so that lane 2 never loads a shadow set, failed 13 in cycle 50.
  A lane copy that reads the free values also at a swap failed lane_swap_2 in cycle 3.
- ``PROOF_SECONDS=10`` left 13 undecided, and the script failed.
- Survivor 93's harness on three lanes failed in cycle 20, which is why the engine proofs are
  skipped there.

Not covered
-----------

- The proofs are on the RTL in the functional mode, not on the netlist, and reset is
  sampled once a cycle rather than modelled as asynchronous.
- Survivors 4 and 20 still rest on the reasons given in ``signoff/pending``.
- The proof of survivor 2 holds for the engine inside the core, whose rules engine_rules
  proves, and not for any inputs at the engine's ports.
- The proof of survivor 91 rests on the spacing of host requests, which follows from
  spi_slave and the clock rates and is not proved.
- Survivors 3 and 20 of the derivative (4 and 20 here) still rest on the reasons given in
  ``signoff/pending``, and its survivors 97 and 102 (96 and 100 here) are proved on two lanes
  only, since the engine harness follows a pass of six reflectors.
- The proof of survivor 13 holds for lane 2 inside the core's control loop, with the lanes
  connected in the model as in ramie_core.
- The script runs outside CI and outside ``make signoff``, since a run takes 7 to 10 minutes
  on 3 or 4 threads.
