# Ramie radar target emulator

Ramie is a radar target emulator chip for IHP SG13G2. It captures a complex IF from a 12-bit
DDR ADC at 40 MSPS, holds the last 512 samples of it in a delay line, and for each of six
reflectors reads a delayed sample, shifts it in frequency with a numerically controlled
oscillator and scales it by a gain taken from a radar cross-section map. The reflectors are
summed, rounded to 14 bits and sent to a DDR DAC with a forwarded clock. A chirp trigger
swaps in each reflector's next range, velocity and gain, and an SPI slave loads the
registers and tables. The core runs at 120 MHz with two lanes of three reflectors, eight
SRAMs and about 35,000 standard cells inside a pad ring.

![routed chip of clip-12, release 1.3's release run (not released), drawn from its GDS](runs/ramie_chip.png)

The chip is **not signed off**: the DAC output window stays open after three attempts.
Every other check of the sign-off command passes on release 1.2 and on the build of
release 1.1 under it, in the release run of d6df315 (see the status below).

## Targets and results

Figures come from the release run of release 1.2, recorded in `runs/eco_clip.rst`: `make
-j2 THREADS=8 signoff SIGNOFF_ARGS=--record` on a clean clone of d6df315 with an empty
build folder. It builds route-8 (release 1.1's sources and flow) and the ECO clip-8 on it,
runs the sign-off command on both (signoff-8 for `ramie`, signoff-clip-8 for `ramie-clip`)
and then the project's checks (`scripts/run_checks.sh`) on both final databases. Where two
figures are given, the second is clip-8's. CI repeats the bench figures on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,299 in the synthesized netlist, 35,316 with the ECO's change (Booth multipliers, `LANES` = 2; 35,106 at the first full-size synthesis, `runs/lanes.rst`) | signoff-8, signoff-clip-8 | chosen |
| utilization at RTL freeze | 52% | 50.0% at scan insertion (665,794 um2 of cells and 641,977 um2 of SRAMs over 2,617,795 um2), 56.4% after the trees, routing and eco rounds (834,842 um2 of cells; 835,108 with the ECO) | signoff-8 checks, signoff-clip-8 | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk +0.093 ns, shift +0.848 ns; DAC pins -0.105 ns (-0.104 ns) | signoff-8, signoff-clip-8 | no (DAC pins) |
| hold, both modes, slow and fast | 0 | core_clk +0.024 ns (+0.025 ns) at fast, +0.093 ns at slow; DAC pins -0.113 ns at slow | signoff-8, signoff-clip-8 | no (DAC pins) |
| core_clk setup after placement (a flow target) | -0.42 ns | -0.012 func | route-8 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 3.215 slow, 1.419 fast (3.212 and 1.418; extracted RC scaled by 1.11 and 0.89) | signoff-8 checks, signoff-clip-8 checks | yes |
| core_clk skew | 0.6 ns | 0.565 slow, 0.260 fast (the same with the ECO) | signoff-8 checks, signoff-clip-8 checks | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.237 slow, 0.088 fast | signoff-8 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.167 slow, 0.086 fast | signoff-8 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.231 rise and 0.067 fall at slow, 0.072 and 0.031 at fast | signoff-8 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -0.105 ns and hold -0.113 ns at slow, setup -0.168 ns at typical and -0.164 ns at fast, the same with the ECO (the pads alone take 1.10 of the 1.20 ns window at slow) | signoff-8, signoff-clip-8, `runs/dac_window.rst` | no |
| static IR drop per rail | 3% | 0.30% (3.58 mV) on the worse rail | signoff-8, signoff-clip-8 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 in the workload run; 11.5 to 13.5 over the nine bench runs and their FIFO starts | bench, `LATENCY` lines, `doc/integration.rst` | yes |
| latency spread over chirps | 0 | 0 in every bench run | bench | yes |
| update pass after a trigger | 64 cycles | 41 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1778, 1778, 1778, 322, 145 registers (1778, 1778, 1780, 322, 145 with the ECO) | signoff-8 checks, signoff-clip-8 checks | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples, on both netlists | signoff-8 checks, signoff-clip-8 checks | yes |
| datapath reset tree insertion (a flow target) | 8.333 ns | 2.462 ns at slow on the final database, 5 levels for 3,541 sinks (3.524 ns in signoff-6, `runs/reset_tree.rst`; scan_en 9 levels, 5.679 ns) | signoff-8 checks | yes |
| DRC with fill | clean | clean, every deck (935 bond-pad markers inside the kit's black boxes not counted) | signoff-8, signoff-clip-8 | yes |
| LVS, routing, equivalence, crossings | clean | clean (27 of 27), routing, crossings and equivalence pass | signoff-8, signoff-clip-8 | yes |
| antennas | clean | clean; one SRAM address net at a ratio of 211 in a stricter reading without diode credit (`runs/antenna_strict.rst`) | signoff-8, signoff-clip-8, antenna-8 | yes |
| slew, capacitance, fanout | within limits | no pin over any limit in either mode at any corner | signoff-8, signoff-clip-8 | yes |
| hand-off views agree (a project check) | LEF, GDS, netlist and Liberty pins and outline | outline 2,298 x 2,298 um in LEF and GDS, 51 LEF pins in the GDS, 47 signal pins in the netlist, Liberty of all three corners loaded | signoff-8 checks, signoff-clip-8 checks | yes |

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
at their module's ports by `make prove-mutants` (`runs/mutant_proofs.rst`).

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

The release run of d6df315 ended with SIGNOFF OPEN for both configurations: every check
passes but slack, and slack is open only at the DAC pins. The DAC window (DR3) stays open
after three attempts, at -0.105 ns setup and -0.113 ns hold at slow and about -0.17 ns
setup at typical and fast: the pads' own variation and rise-fall difference take 1.10 ns
of the 1.20 ns window at slow, and a delay cell on the forwarded clock centres each edge at
one corner only. It is listed in `signoff/pending`, so the chip is **not signed off**. The
capacitance pin that release 1.0 left open (301.2 fF against 300 fF in signoff-5) is
closed by the eco rounds' 20% capacitance margin (`runs/eco_cap_margin.rst`).

The chip is one flat sign-off level, so flat timing across a hierarchy does not apply.
`signoff` measures everything it can on this design; no `tool:` row was needed.

## Releases

Release 1.3, the power and area recovery of the base (`runs/power_area.rst`), is **not
released**; release 1.2 below stays the released version, and its figures above are still
those of the table. Its runs are recorded in `runs/release_13.rst`:

- route-10 and its ECO clip-10 (a clean clone of 5d41e93, `make -j2 THREADS=7`) met both
  goals (24.488 and 24.497 mW, 789,422 and 789,656 um2 against 24.5 mW and 801,000 um2) but
  missed shift-mode hold at five ADC capture registers (-0.050 ns), and the ECO left two
  core_clk trunk nets open.
- The causes were found and mended: hold repair now meets the shift mode's input hold at
  the ADC and SPI pins (9f2ce76), the ECO stage routes the trunk's nets whole (3097f12), a
  clock gate output over the clock slew limit gets a buffer beside the gate, and the eco
  rounds repair setup to a 0.1 ns margin and upsize drivers near their capacitance limit
  (577eabb, 86d93e1).
- The release run route-12 and clip-12 (a clean clone of 3097f12, `make -j2 THREADS=7
  signoff SIGNOFF_ARGS=--record`, stopped at the first eco round and continued at 86d93e1)
  ended with SIGNOFF FAIL on both: every check passes but electrical (one reset tree buffer,
  `u_core/fanout15463`, at 360 fF against 300 fF) and, on ramie-clip, the power goal
  (24.507 mW against 24.5; ramie reads 24.489 mW); slack is open only at the DAC window;
  core_clk setup and hold are met in both modes at every corner (+0.165 / +0.044 ns at
  worst); the project's checks pass 7 of 7 on both (core_clk insertion 3.067 ns, skew
  0.583 ns); LVS, DRC, routing and ECO 1's frozen table pass on both. The ECO adds
  0.019 mW (its two registers and their clock leaves), so the base needs about 0.03 mW more
  before ramie-clip meets 24.5 mW.
- 3a7dd68 bars the smallest buffer from the eco rounds' electrical repair. Its trial
  (route-13 and clip-13: the eco rounds and later stages run again on a copy of route-12's
  build folder, then `make -j2 THREADS=7 signoff`) gives SIGNOFF OPEN on ramie, open only
  at the DAC window, with goals 7 of 7 (24.492 mW) and the project's checks 7 of 7; and
  SIGNOFF FAIL on ramie-clip on the power goal alone (24.511 mW against 24.5), every
  other check passing. The power goal on ramie-clip is the open item of release 1.3, and a
  release run from one clean checkout is still to be made.

`doc/skew_table.rst` and `runs/ramie_chip.png` are now made by `make signoff` from the
ECO database of the run; the committed ones come from clip-12. The build repeats: two
builds of a2622ba at 7 threads gave equal databases through detailed routing
(`runs/repeatability.rst`, `make compare-builds`).

Each release is built from its commit on a clean clone with an empty build folder: release
1.2 by `make -j2 THREADS=8 signoff` at d6df315, release 1.1 by `make` and then `make
signoff` at f05431d, release 1.0 likewise at 6010dc3. The databases of each release's
figures are named below: route-8 and clip-8 for release 1.2, route-6 for release 1.1,
route-5 for release 1.0.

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
route-6) and the bench's `LATENCY` lines. `doc/integration.rst` describes the views, the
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
| `eco/` | the RTL and bench changes of release 1.2 as patches, and the script that applies them to a copy |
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
| `make test` | the test command that CI runs (`tests/ci.sh`): the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on the stitched placement |
| `make place` | synthesis, floorplan with pad ring and power grid, scan replacement and placement |
| `make cts route dac_port eco gds` | clock trees, global routing with repair, detailed routing with antenna repair, the DAC port rebuilt on the routed database, two rounds of repair on the extracted parasitics (each routing every signal net again), fill, seal ring and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make doc/skew_table.rst RUN_NAME=NAME` | the skew table of the converter ports from the final database |
| `make chip-image` | the picture of the routed chip from the final GDS (`runs/ramie_chip.png`) |
| `make clip-source` | the patched copy of release 1.2 under `build/clip/src` (RTL, bench, model and cases) |
| `make clip` | the ECO of release 1.2 on the final database: the patched synthesis, the cells that the change needs, their placement, scan links and routes, the check on extracted parasitics, fill, seal ring and GDS under `build/clip/` |
| `make clip-views` | the hand-off views of the ECO database (`build/clip/views`) |
| `make prove-mutants`, `make prove-mutants-clip` | the proofs that the mutants check's survivors 93, 96 and 100, and 24 of release 1.2, cannot be seen at their module's ports (`runs/mutant_proofs.rst`; outside CI, 15 to 20 minutes) |
| `make -j2 signoff` | everything from a clean checkout to both GDS, then `signoff run` on `ramie` and on `ramie-clip` and the project's checks on both databases (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); with `-j2` the release's sign-off runs while the ECO is built |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
