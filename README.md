# Ramie radar target emulator

Ramie is a radar target emulator chip for IHP SG13G2. It captures a complex IF from a 12-bit
DDR ADC at 40 MSPS, holds the last 512 samples of it in a delay line, and for each of six
reflectors reads a delayed sample, shifts it in frequency with a numerically controlled
oscillator and scales it by a gain taken from a radar cross-section map. The reflectors are
summed, rounded to 14 bits and sent to a DDR DAC with a forwarded clock. A chirp trigger
swaps in each reflector's next range, velocity and gain, and an SPI slave loads the
registers and tables. The core runs at 120 MHz with two lanes of three reflectors, eight
SRAMs and about 35,000 standard cells inside a pad ring.

![routed chip of trig-16, ECO 2 on clip-16 in release 1.4's release run, drawn from its GDS](runs/ramie_chip.png)

The chip is **not signed off**: the DAC output window stays open after three attempts.
Every other check of the sign-off command passes on release 1.3 and on its ECO of release
1.2's change, in the release run of cdc6d83 (see the status below). The figures below are
release 1.3's. Release 1.4, which adds spare cells and a metal-only ECO, has not released
(see Releases).

## Targets and results

Figures come from the release run of release 1.3, recorded in `runs/release_13.rst`: `make
-j2 THREADS=7 signoff SIGNOFF_ARGS=--record` on a clean clone of cdc6d83 with an empty
build folder. It builds route-14 (the base) and the ECO clip-14 on it, runs the sign-off
command on both (signoff-14 for `ramie`, signoff-clip-14 for `ramie-clip`) and then the
project's checks (`scripts/run_checks.sh`) on both final databases. Where two figures are
given, the second is clip-14's. CI repeats the bench figures on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,299 in the synthesized netlist, 35,316 with the ECO's change (Booth multipliers, `LANES` = 2; 35,106 at the first full-size synthesis, `runs/lanes.rst`) | signoff-14, signoff-clip-14 | chosen |
| utilization at RTL freeze | 52% | 50.0% at scan insertion (665,794 um2 of cells and 641,977 um2 of SRAMs over 2,617,795 um2), 54.6% after the trees, routing and eco rounds (788,103 um2 of cells; 788,337 with the ECO) | signoff-14 checks, signoff-clip-14 | yes |
| power, typical corner, workload activity (release 1.3's goal, `signoff/ramie.toml`) | 24.5 mW | 23.584 mW (23.602 mW); release 1.2 read 26.594 and 26.618 mW | signoff-14, signoff-clip-14 | yes |
| standard-cell area (release 1.3's goal) | 801,000 um2 | 788,103 um2 (788,337 um2); release 1.2 read 834,842 and 835,108 um2 | signoff-14, signoff-clip-14 | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk +0.073 ns (+0.062 ns), shift +0.787 ns (spi_sck); DAC pins -0.099 ns (-0.099 ns) | signoff-14, signoff-clip-14 | no (DAC pins) |
| hold, both modes, slow and fast | 0 | core_clk +0.033 ns (+0.033 ns) at fast, +0.131 ns at slow; DAC pins -0.105 ns (-0.109 ns) at slow | signoff-14, signoff-clip-14 | no (DAC pins) |
| core_clk setup after placement (a flow target) | -0.42 ns | +0.110 func | route-14 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 3.083 slow, 1.312 fast (the same with the ECO; extracted RC scaled by 1.11 and 0.89) | signoff-14 checks, signoff-clip-14 checks | yes |
| core_clk skew | 0.6 ns | 0.582 slow, 0.230 fast (the same with the ECO) | signoff-14 checks, signoff-clip-14 checks | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.272 slow, 0.101 fast | signoff-14 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.071 slow, 0.018 fast | signoff-14 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.270 rise and 0.113 fall at slow, 0.097 and 0.059 at fast | signoff-14 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -0.099 ns and hold -0.105 ns at slow, setup -0.170 ns at typical and -0.164 ns at fast (with the ECO -0.099, -0.109, -0.167 and -0.163 ns; the pads alone take 1.10 of the 1.20 ns window at slow) | signoff-14, signoff-clip-14, `runs/dac_window.rst` | no |
| static IR drop per rail | 3% | 0.24% (2.92 mV) on the worse rail | signoff-14, signoff-clip-14 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 in the workload run; 11.5 to 13.5 over the nine bench runs and their FIFO starts | bench, `LATENCY` lines, `doc/integration.rst` | yes |
| latency spread over chirps | 0 | 0 in every bench run | bench | yes |
| update pass after a trigger | 64 cycles | 41 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1778, 1778, 1778, 322, 145 registers (1778, 1778, 1780, 322, 145 with the ECO) | signoff-14 checks, signoff-clip-14 checks | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples, on both netlists | signoff-14 checks, signoff-clip-14 checks | yes |
| datapath reset tree insertion (a flow target) | 8.333 ns | 2.808 ns at slow on the final database, 6 levels for 3,548 sinks (scan_en 9 levels, 4.738 ns) | signoff-14 checks | yes |
| DRC with fill | clean | clean, every deck (935 bond-pad markers inside the kit's black boxes not counted) | signoff-14, signoff-clip-14 | yes |
| LVS, routing, equivalence, crossings | clean | clean (27 of 27), routing, crossings and equivalence pass | signoff-14, signoff-clip-14 | yes |
| antennas | clean | clean; in a stricter reading without diode credit one clock gate input at a ratio of 201 against 200, under the 220 allowed there, and the SRAM address nets clean (`runs/antenna_strict.rst`) | signoff-14, signoff-clip-14, antenna-14 | yes |
| slew, capacitance, fanout | within limits | no pin over any limit in either mode at any corner | signoff-14, signoff-clip-14 | yes |
| hand-off views agree (a project check) | LEF, GDS, netlist and Liberty pins and outline | outline 2,298 x 2,298 um in LEF and GDS, 51 LEF pins in the GDS, 47 signal pins in the netlist, Liberty of all three corners loaded | signoff-14 checks, signoff-clip-14 checks | yes |

## Status

The RTL is complete at full size and passes every bench run, coverage (in CI), the mutants
check, gate-level simulation, equivalence and the RTL comparison. It was frozen at commit
2842cc1 and changed after that only where a report called for it: signoff-3 found core_clk
setup at -0.148 ns in the update engine's interpolation multiply, and the three commits up
to c5f6981 pipeline that multiply over three stages, add DOPPLER in the second stage of the
gain multiplier and form the range and phase advances behind the late-read registers
(`runs/update_engine.rst`). The pass now takes 41 core cycles of the 64 allowed, and the
DAC words are unchanged. The mutants check catches 27 of 30 in its full draw and 16 of 20
in its control draw (26 of 30 and 16 of 20 on release 1.2), and each survivor is described
in `signoff/pending`. Survivors 93, 96 and 100, and 24 of release 1.2, are proved invisible
at their module's ports by `make prove-mutants`, and since release 1.4 survivors 2 and 91
too, under stated rules on their inputs (`runs/mutant_proofs.rst`).

The chip is placed and routed on a 1,618.08 x 1,617.84 um core (die 2,298 um square with
its seal ring, 5.28 mm2) with its pad ring, eight SRAMs, power grid, five stitched scan
chains and clock trees, and its GDS carries the kit's seal ring and the project's own fill.
Every SRAM input is driven by a buffer held in front of its pins, and the reset and test
nets are buffer trees. core_clk setup is met on the routed database before any repair
(+0.066 ns at slow on the flow's extraction). After routing, the DAC port is rebuilt with a
driver in front of every pad, its registers on a clock branch of their own and a delay for
each dac_clk edge (`runs/dac_window.rst`). Two eco rounds then repair hold, slew (with a
10% margin) and capacitance (with a 20% margin) on the extracted database, and a last stage
routes any net that they left without a wire (none in route-6).

The release run of cdc6d83 (release 1.3) ended with SIGNOFF OPEN for both configurations:
every check passes but slack, and slack is open only at the DAC pins. The DAC window (DR3)
stays open after three attempts, at -0.099 ns setup and -0.105 ns hold at slow and about
-0.17 ns setup at typical and fast: the pads' own variation and rise-fall difference take
1.10 ns of the 1.20 ns window at slow, and a delay cell on the forwarded clock centres each
edge at one corner only. It is listed in `signoff/pending`, so the chip is **not signed
off**. The capacitance pin that release 1.0 left open (301.2 fF against 300 fF in
signoff-5) is closed by the eco rounds' 20% capacitance margin (`runs/eco_cap_margin.rst`)
and, since release 1.3, by upsizing every driver over 80% of its slow-corner limit.

The chip is one flat sign-off level, so flat timing across a hierarchy does not apply.
`signoff` measures everything it can on this design; no `tool:` row was needed.

## Releases

Release 1.4 has not released. It puts 34 spare modules into the base (gates, a delay cell,
a diode and a scan register each, 6,539 um2 with their ties, 0.82% of the cell area;
*Ramie plan*, Spare cells), makes ECO 1 on it as before, and adds CONTROL.TRIG_FALLING
(`doc/interface.rst`, Trigger and swap) as ECO 2 in metal alone on ECO 1's final database
(`runs/eco_trig.rst`): 40 spare gates and a spare register take the change, 17 dead gates
are tied, no cell is added, moved or removed, and only Metal1 to Metal4 change but for one
net's Via4 and Metal5 piece, listed in `signoff/pending` after three attempts. Its release
run (`runs/release_14.rst`: `make -j3 THREADS=7 signoff` on a clean clone of 04302fc, with
ECO 2 made again at 86a3ad0 in the same folder) gave SIGNOFF OPEN for `ramie` (route-16,
signoff-16: 28 passed, open only at the DAC window, 24.233 mW, 796,685 um2) and for
`ramie-clip` (clip-16, signoff-clip-16: 29 passed, the same, 24.251 mW, 796,908 um2, 13
cells added and 57 nets rerouted), but the project's core_clk skew check fails on both at
0.626 ns against 0.6 ns at slow (lane 1's line_data registers behind the clock gate copy
whose group straddles the delay line SRAM), so the checks stand at 6 of 7. ECO 2's first
build in that run (trig-16, signoff-trig-16) failed: one buffer at 9 loads and core_clk
setup at -1.214 ns through spares up to 350 um apart. Three more builds in the same folder
chose spares nearer their logic and closed both. The full sign-off run of the third
(trig-16c) failed only its goals, at one spare tie cell left open, which sign-off counts
as removed. The fifth, trig-16e at 09cf413, meets setup (+0.232 ns) and hold (+0.051 ns
at fast) with the DAC window open as before, passes electrical, routing, antenna and
structure, adds, moves and removes no cell, reroutes 118 nets (goal 150) and changes Metal5
and Via4 on the one listed net. It passes the project's checks but the skew check (6 of
7), and of the sign-off command it has had only those checks.
A second build of the same inputs gave equal databases at every stage of the base, ECO 1
and ECO 2 (`make compare-release`).

Release 1.3 is commit cdc6d83: the power and area recovery of the base
(`runs/power_area.rst`), with the RTL, bench, constraints, outline and pad ring of release
1.2, and ECO 1 (release 1.2's change) made again on the new base by its own stage. Its
release run is `make -j2 THREADS=7 signoff SIGNOFF_ARGS=--record` on a clean clone of
cdc6d83 with an empty build folder, from 23:48 to 01:55 (2 h 7 min) on 15 cores that also
ran a second build of the same commit. It builds route-14 and the ECO clip-14 on it, runs
the sign-off command on both (signoff-14, signoff-clip-14), makes the skew table and the
picture from clip-14, and runs the project's checks on both. Verdict lines:

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Slack is open only at the DAC window rows of the pending list; core_clk setup and hold are
met in both modes at every corner (+0.062 ns setup at slow and +0.033 ns hold at fast at
worst); ramie-clip passes frozen (5 of 5) and its goals (15 cells added, none moved or
removed, 44 nets routed); the power and area goals pass on both (23.584 and 23.602 mW
against 24.5 mW, 788,103 and 788,337 um2 against 801,000 um2, where release 1.2 read 26.594
and 26.618 mW, 834,842 and 835,108 um2); the project's checks pass 7 of 7 on both (core_clk
insertion 3.083 ns and skew 0.582 ns at slow). The saving comes from the clock tree: leaves
and gated subtrees at `sg13g2_buf_8` with one padding buffer for a whole early leaf, tie
cells shared by up to eight loads, and, in cdc6d83, the tree builder's dummy loads as
inverters of the same input capacitance instead of buffers (-0.908 mW against route-13).
Two builds of cdc6d83 from empty build folders at 7 threads gave equal databases at every
stage through detailed routing (`make compare-builds`, `runs/repeatability.rst`). Commits
after cdc6d83 change only the clock report of `make clock`, which `make signoff` does not
run, the pending list's text, documents and run records. The earlier runs of release 1.3 (route-10 to route-13),
none of which released, and their causes are in `runs/release_13.rst`.

Each release is built from its commit on a clean clone with an empty build folder: release
1.3 by `make -j2 THREADS=7 signoff` at cdc6d83, release 1.2 by `make -j2 THREADS=8 signoff`
at d6df315, release 1.1 by `make` and then `make signoff` at f05431d, release 1.0 likewise
at 6010dc3. The databases of each release's figures are named below: route-14 and clip-14
for release 1.3, route-8 and clip-8 for release 1.2, route-6 for release 1.1, route-5 for
release 1.0.

Release 1.2 adds STATUS bit 6, OUTPUT_CLIPPED, which tells the host that the sum of the
reflectors was saturated to 14 bits (`doc/interface.rst`, Output). It is made as a
functional ECO on the final database of release 1.1's flow (ECO 1, `runs/eco_clip.rst`);
its release figures come from the ECO clip-8 on route-8, a new build of that flow, not on
route-6: 11 gates and 2
registers taken from the synthesis of the patched RTL (`eco/clip_rtl.patch`), placed in
free sites with every start cell fixed, each new register linked into a core_clk scan
chain (chains of 1778, 1778, 1780, 322 and 145 registers), and 35 nets routed. Its
sign-off configuration is `signoff/ramie_clip.toml` (name `ramie-clip`), with the same
locked limits, a `[frozen]` table against the release database and goals on the cells
added, moved and removed and the nets rerouted; its bench is the patched copy with the run
`test=clip`. Release 1.2 hands over the ECO database's views (`make clip-views`).

Release 1.2 is built from commit d6df315. Its release run is `make -j2 THREADS=8 signoff
SIGNOFF_ARGS=--record` on a clean clone of d6df315 with an empty build folder, from 01:31
to 05:47 (4 h 16 min) on 15 cores that also ran other jobs. Commits after d6df315 change
only documents, run records, the pending list's text, and the proof script with its two
make targets, none of which the run uses. The release build route-8 reached its GDS in 2 h
27 min, the ECO stage (clip-8) took 28 minutes beside the release's sign-off, and each
sign-off run took about 80 minutes, most of it in DRC. The ECO added the same 13 cells as
every earlier run (and 8 antenna diodes, which sign-off does not count), moved and removed
none, and its routing rebuilt 83 nets (goals: at most 26 cells added and 105 nets). Verdict
lines:

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

For both, slack misses only at the DAC pins, ramie-clip passes frozen and its goals, and
the project's checks pass 7 of 7 on both final databases. The chip is therefore **not
signed off** at release 1.2 either. `runs/eco_clip.rst` gives the slack of both databases
by clock, mode and corner, the earlier trial and clean runs (route-7 and clip-7, whose
ramie-clip verdict was FAIL under an older configuration), and what was not run. From
release 1.2 the Liberty views carry no input driving cell (`doc/integration.rst`).

Release 1.1 is commit f05431d. Its build is route-6 and its whole run signoff-6: `make`
from an empty build folder on a clean clone of 4414faf (3 h 15 min on 8 threads, 10:44 to
13:59, on a machine that was busy with other runs), then, at f05431d, `make signoff
SIGNOFF_ARGS=--record` (91 minutes for the sign-off command, 14:00 to 15:31, then the
project's checks). f05431d changes only the pending list against 4414faf. Its verdict line:

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Release 1.0 is commit 6010dc3, with build route-5 and release run
signoff-5 (`runs/route_5.rst`, `runs/signoff_route5.rst`), which left the DAC window and
one capacitance pin open:

    SIGNOFF OPEN ramie (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1 differs from 1.0 in the eco rounds' capacitance margin (20% against 10%), the
skew table's header wording, the pending list, documents and run records; the RTL, bench,
constraints and every other flow script are the same. The hand-off is
made by `make views` (GDS with seal ring and fill, LEF, Liberty at three corners, netlist,
SPEF per corner, SDC of both modes), `make doc/skew_table.rst` (the skew table of every
converter lane and both converter clocks at slow and fast; the committed table is from
trig-16, made by release 1.4's release run, whose converter ports ECO 2 leaves as clip-16
has them) and the bench's `LATENCY` lines. `doc/integration.rst` describes the views, the
port timing as measured, the latency and what is and is not signed off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification: `plan.rst` (structure, clocks, floorplan), `interface.rst` (pins, registers, arithmetic), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file; `ramie_chip` is the top with the pad ring |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench `ramie_tb` |
| `constraints/` | `ramie_func.sdc` and `ramie_shift.sdc`, with `ramie_common.sdc` sourced by both |
| `flow/` | the Tcl flow for Yosys and OpenROAD, one script a stage, procedures in `flow/lib/` |
| `eco/` | the RTL and bench changes of release 1.2 (ECO 1) and release 1.4 (ECO 2) as patches, and the scripts that apply them to copies |
| `scripts/` | the project's own checks of the targets that `signoff` does not measure |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Building and testing

The project needs the machine's tools as they are installed: `signoff` (the sign-off
command), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT` with the ORFS
platform files in `$FLOW_HOME/platforms/ihp-sg13g2`, which the flow reads in place.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs (`tests/ci.sh`): the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the benches of both patched copies, the flow through global placement with its checks, and `signoff run --early` on the stitched placement |
| `make place` | synthesis, floorplan with pad ring and power grid, scan replacement and placement |
| `make cts route dac_port eco gds` | clock trees, global routing with repair, detailed routing with antenna repair, the DAC port rebuilt on the routed database, two rounds of repair on the extracted parasitics (each routing every signal net again), fill, seal ring and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make doc/skew_table.rst RUN_NAME=NAME` | the skew table of the converter ports from the final database |
| `make chip-image` | the picture of the routed chip from the final GDS (`runs/ramie_chip.png`) |
| `make clip-source` | the patched copy of release 1.2 under `build/clip/src` (RTL, bench, model and cases) |
| `make clip` | the ECO of release 1.2 on the final database: the patched synthesis, the cells that the change needs, their placement, scan links and routes, the check on extracted parasitics, fill, seal ring and GDS under `build/clip/` |
| `make clip-views` | the hand-off views of the ECO 1 database (`build/clip/views`) |
| `make trig-source` | the patched copy of release 1.4 under `build/trig/src`, ECO 1's copy with CONTROL.TRIG_FALLING |
| `make trig` | ECO 2 in metal alone on ECO 1's final database: the patched synthesis's new gates mapped onto spare types and placed on free spares, dead gates tied, the changed nets routed with every other net held, the check on extracted parasitics, fill, seal ring and GDS under `build/trig/` |
| `make trig-views` | the hand-off views of the ECO 2 database (`build/trig/views`), the product's |
| `make prove-mutants`, `make prove-mutants-clip` | the proofs that the mutants check's survivors 2, 91, 93, 96 and 100, and 24 of release 1.2, cannot be seen at their module's ports, 2 and 91 under stated input rules (`runs/mutant_proofs.rst`; outside CI, about 10 minutes each) |
| `make -j3 signoff` | everything from a clean checkout to the three GDS, then `signoff run` on `ramie`, `ramie-clip` and `ramie-trig` and the project's checks on each database (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); with `-j3` each sign-off runs while the next ECO is built |
| `make compare-release SECOND_ROOT=DIR` | every stage database of the base, ECO 1 and ECO 2 against those of another build folder |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
