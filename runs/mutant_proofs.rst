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
held low, every other input is free in every cycle, and registers without a reset start
anywhere. An SRAM port is replaced by a stand-in whose read value is a free input shared by
both copies, so the copies must also make the same accesses. The update engine's five
multipliers are taken as any function that agrees on equal operands.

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

Not covered
-----------

- The proofs are on the RTL in the functional mode, not on the netlist, and reset is
  sampled once a cycle rather than modelled as asynchronous.
- Survivors 2, 4, 20 and 91 still rest on the reasons given in ``signoff/pending``.
- The script runs outside CI and outside ``make signoff``, since each proof takes 5 to 10
  minutes of pdr.
