Update engine pipeline
======================

The third whole sign-off run (signoff-3, route-3, RTL 2842cc1) missed core_clk setup at the
slow corner on 11 endpoints, all in the update engine's interpolation multiply. Its worst
path, from ``setup.rpt`` of func at slow_1p08V_125C::

  Startpoint: u_core/u_upd/m1_b[2]$_DFF_PN0_
  Endpoint: u_core/u_upd/m1_low[26]$_DFF_PN0_
     0.0031    3.1570 ^ u_core/u_upd/m1_b[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.3692    3.5262 ^ u_core/u_upd/m1_b[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...       (45 cells of the 17 x 9 bit multiply and its 31-bit add)
     0.0002   11.0055 v u_core/u_upd/m1_low[26]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     0.0002   11.1597 ^ u_core/u_upd/m1_low[26]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    -0.2500   10.9097   clock uncertainty
     0.3007   11.2104   clock reconvergence pessimism
    -0.3528   10.8576   library setup time
             -0.1479   slack (VIOLATED)

The data path takes 7.85 ns of the 8.333 ns period. That is a logic depth problem, and the
report is the reason for the RTL change after freeze.

Clock arrival at the two registers
----------------------------------

The capture clock in this report reaches its register 0.33 ns before the launch clock
(2.827 ns against 3.157 ns). Both registers hang on the same branch of the core_clk tree
down to ``clkbuf_leaf_18_core_clk_trunk_9_net`` and then on two clones of the engine's
clock gate (``u_gate_engine/u_cell`` and ``u_cell_clone_8``), each followed by two tree
buffers. The 0.33 ns is the 5% derate on the 3 ns of common path, taken late for launch and
early for capture, and the check gives 0.301 ns of it back as clock reconvergence
pessimism. The two arrivals without derate differ by 0.03 ns, so the clock script needed
no change for this path.

Changes
-------

Commit 970897e splits the interpolation multiply into three stages: two partial products
(``m1_a`` times the low 6 and the high 7 bits of ``m1_b``), then the row value (low
partial product plus ``m1_c``), then the sum. The vertical difference is formed at the
multiplier's operand register from the bottom row's product and the held top row, so the
vertical step still starts in the phase 0 after its two rows. A register (``level``)
holds the interpolated value for the gain multiply, and the late read, write-back and
shadow write move one interval later. A reflector's shadow write now comes 20 cycles after
its start instead of 17. The arithmetic is unchanged, so the model and the expected DAC
words are too.

On that RTL the worst core_clk path after placement moved to the phase advance of the
write-back (func, slow, placement parasitics, ``build/flow/place.odb`` of run route-4's
first start)::

  Startpoint: u_core/u_upd/early_read$_DFF_PN0_
  Endpoint: u_core/u_upd/writeback_phase[30]$_DFF_PN0_
     0.31    0.31 v u_core/u_upd/early_read$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.34    1.98 v u_core/u_regs/_2406_/Y (sg13g2_nand3_1)
     ...     (the 32-bit add of PHASE and PHASE_STEP)
     0.17    8.18 v u_core/u_upd/_11658_/X (sg13g2_xor2_1)
            -0.48   slack (VIOLATED)

The register file's read multiplexer took 2 ns of the cycle in front of the add. Commit
d2267b3 registers PHASE_STEP beside the start phase at the late read and forms the sum
behind those registers, in the write-back cycle, which had the whole period free. After
placement the worst core_clk slack at slow was then +0.099 ns.

At global route on d2267b3 (after the stage's repair, global-route parasitics) the worst
endpoints were the gain and beat multiplier, with the same form as the first one (a 16 x 8
bit multiply and a 32-bit add of DOPPLER in one stage), and the range advance, which had
the same read multiplexer in front of its 26-bit add::

  u_core/u_upd/m2_low[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)        11.05   11.41   -0.35 (VIOLATED)
  u_core/u_upd/writeback_range[23]$_DFF_PN0_/D (sg13g2_sdfrbpq_1) 10.91 10.89    0.02 (MET)
  u_core/u_upd/late_mute$_DFF_PN0_/D (sg13g2_sdfrbpq_1)         11.01   10.98    0.03 (MET)

Commit c5f6981 adds DOPPLER in the multiplier's second stage, beside the two partial
products, which keeps its latency, and forms the range advance and its wrap flag behind
the late-read registers like the phase advance. A wrap still mutes the reflector, through
the held mute flag one cycle later.

Bench
-----

Every bench run passes on the three commits (``signoff run --only lock,design,bench``). The pass
grew from 38 to 41 core cycles (``FIGURE update_cycles``, limit 64), and latency,
throughput and reflectors are unchanged (11.5 periods, 40.002 MSPS, 6).

The engine's two assertions, and those of the lane, the register file, the combiner and
the SPI slave, had no ``disable iff`` on reset. Each now has one. The bench was run again
with Verilator's random start values (``+verilator+rand+reset+2``) on ``test=workload``,
``test=resets`` and ``test=pass_writes``, at both commits. Built as sign-off builds it,
each run failed in its first cycles: with every register at a random or all-ones value and
``rst_n`` low from time zero, an asynchronous reset that never changes level raises no
event in Verilator, so the registers keep their start values until their first clock edge
and the assertions sample them there. Built again with ``--x-initial-edge`` added to the
same command, the three runs passed with random start values. With all-ones start values
(``+verilator+rand+reset+1``) the engine's first assertion still fires at time zero, on an
initial clock edge that Verilator raises before the reset has acted. Gate-level sign-off
simulation and the Icarus four-state run start from unknown values instead.
