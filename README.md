# Ramie radar target emulator

Ramie is a radar target emulator chip for IHP SG13G2. It captures a complex IF from a 12-bit
DDR ADC at 40 MSPS, holds the last 512 samples of it in a delay line, and for each of six
reflectors reads a delayed sample, shifts it in frequency with a numerically controlled
oscillator and scales it by a gain taken from a radar cross-section map. The reflectors are
summed, rounded to 14 bits and sent to a DDR DAC with a forwarded clock. A chirp trigger
swaps in each reflector's next range, velocity and gain, and an SPI slave loads the
registers and tables. The core runs at 120 MHz with two lanes of three reflectors, eight
SRAMs and about 35,000 standard cells inside a pad ring.

![routed chip of trig-20b, ECO 2 on clip-20 in release 1.5's release run, drawn from its GDS](runs/ramie_chip.png)

The chip is **not signed off**: the DAC output window stays open after three attempts.
Every other check of the sign-off command passes on release 1.5's base, on ECO 1 and on
ECO 2, in the release run of 893774b and ECO 2's build after it (see Releases). The
derivative `ramie9` is not signed off either (its table below).

## Targets and results

Figures come from the release run of release 1.5, recorded in `runs/release_15.rst`: `make
-k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record` on a clean clone of 893774b with an empty
build folder. It builds route-20 (the base with spare cells and delay cells on the ADC
capture scan links) and ECO 1 on it (clip-20), and runs the sign-off command and the
project's checks on both (signoff-20 for `ramie`, signoff-clip-20 for `ramie-clip`). ECO 2
stopped there at its check of nets above Metal4 and was built again in the same clone with
the spare stage of 7759b28 (trig-20b, signoff-trig-20b for `ramie-trig`). Where three
figures are given, they are route-20's, clip-20's and trig-20b's. CI repeats the bench
figures on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,299 in the synthesized netlist, 35,316 with ECO 1, 35,344 with ECO 2 (Booth multipliers, `LANES` = 2; 35,106 at the first full-size synthesis, `runs/lanes.rst`) | signoff-20, -clip-20, -trig-20b | chosen |
| utilization at RTL freeze | 52% | 50.0% at scan insertion (665,794 um2 of cells and 641,977 um2 of SRAMs over 2,617,795 um2), 54.8% after the trees, spare cells, routing and eco rounds | signoff-20 checks, signoff-20 | yes |
| power, typical corner, workload activity (release 1.3's goal) | 24.5 mW | 24.299, 24.314 and 24.320 mW | signoff-20, -clip-20, -trig-20b | yes |
| standard-cell area (release 1.3's goal) | 801,000 um2 | 792,441, 792,670 and 792,670 um2 (spare cells and their ties 6,539 um2) | signoff-20, -clip-20, -trig-20b | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk +0.272, +0.264 and +0.255 ns, shift +1.815 ns (adc_clk); DAC pins -0.116, -0.106 and -0.106 ns | signoff-20, -clip-20, -trig-20b | no (DAC pins) |
| hold, both modes, slow and fast | 0 | core_clk +0.046, +0.045 and +0.045 ns at fast, adc_clk +0.078 ns at fast; DAC pins -0.078, -0.089 and -0.089 ns at slow | signoff-20, -clip-20, -trig-20b | no (DAC pins) |
| core_clk setup after placement (a flow target) | -0.42 ns | +0.110 func | route-20 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 2.945 slow, 1.316 fast (2.947 and 1.314 with either ECO; sign-off's extraction scaling) | signoff-20 checks, -clip-20, -trig-20b | yes |
| core_clk skew | 0.6 ns | 0.454 slow, 0.226 fast (0.455 and 0.224 with either ECO) | signoff-20 checks, -clip-20, -trig-20b | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.321 slow, 0.123 fast | signoff-20 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.087 slow, 0.016 fast | signoff-20 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.318 rise and 0.090 fall at slow, 0.121 and 0.053 at fast | signoff-20 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -0.116 ns and hold -0.078 ns at slow, setup -0.181 ns at typical and -0.171 ns at fast on the base; -0.106, -0.089, -0.175 and -0.168 ns with the ECOs (the pads alone take 1.10 of the 1.20 ns window at slow) | signoff-20, -clip-20, -trig-20b, `runs/dac_window.rst` | no |
| static IR drop per rail | 3% | 0.26% (3.16 mV) on the worse rail | signoff-20, -clip-20, -trig-20b | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 in the workload run; 11.5 to 13.5 over the ten bench runs and their FIFO starts | bench, `LATENCY` lines, `doc/integration.rst` | yes |
| latency spread over chirps | 0 | 0 in every bench run | bench | yes |
| update pass after a trigger | 64 cycles | 41 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1790, 1789, 1789, 322, 145 registers with the 34 spare registers (1790, 1789, 1791, 322, 145 with ECO 1 and with ECO 2) | signoff-20 checks, -clip-20, -trig-20b | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples, on all three netlists | signoff-20 checks, -clip-20, -trig-20b | yes |
| datapath reset tree insertion (a flow target) | 8.333 ns | 3.186 ns at slow on the final database, 6 levels for 3,541 sinks (scan_en 11 levels, 5.747 ns) | signoff-20 checks | yes |
| DRC with fill | clean | clean, every deck | signoff-20, -clip-20, -trig-20b | yes |
| LVS, routing, equivalence, crossings | clean | clean (27 of 27), routing, crossings and equivalence pass | signoff-20, -clip-20, -trig-20b | yes |
| antennas | clean | clean; the stricter reading without diode credit reported no item on trig-18 (`runs/antenna_strict.rst`), and was not run on trig-20b | signoff-20, -clip-20, -trig-20b, antenna-18 | yes |
| slew, capacitance, fanout | within limits | no pin over any limit in either mode at any corner | signoff-20, -clip-20, -trig-20b | yes |
| hand-off views agree (a project check) | LEF, GDS, netlist and Liberty pins and outline | outline 2,298 x 2,298 um in LEF and GDS, 51 LEF pins in the GDS, 47 signal pins in the netlist, Liberty of all three corners loaded | signoff-20 checks, -clip-20, -trig-20b | yes |
| ECO 2 in metal alone (release 1.4's goal) | no cell added, moved or removed; Metal5 and above unchanged | 0, 0, 0; 120 nets rerouted (goal 150); frozen 12 of 12, layers Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 among them | signoff-trig-20b | yes |

### The derivative ramie9 (release 1.5, not signed off)

Figures of ramie9-21 (`runs/release_15.rst`): `make THREADS=7 signoff-ramie9
SIGNOFF_ARGS=--record` at b83df92, with sign-off run signoff-ramie9-21 and the project's
checks on its final database.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | 86,000 | 47,695 (`LANES` = 3, ten SRAMs) | signoff-ramie9-21 | yes |
| die area | 6,580,000 um2 | 2,562 x 2,562 um, 6,563,844 um2 | signoff-ramie9-21 | yes |
| utilization at RTL freeze | 52% | 49.9% at scan insertion, 55.3% on the final database | ramie9-21 checks, signoff-ramie9-21 | yes |
| setup, both modes, slow, 5% OCV | 0 | core_clk -0.167 ns on 4 endpoints (lane slot 0's multiplier); DAC pins -0.153 ns | signoff-ramie9-21 | no |
| hold, both modes, slow and fast | 0 | core_clk +0.057 ns, adc_clk +0.051 ns at fast; DAC pins -0.061 ns at slow | signoff-ramie9-21 | no (DAC pins) |
| core_clk insertion from the pad's core pin | 3.5 ns | 3.182 slow, 1.414 fast (plan's budget 3.2) | ramie9-21 checks | yes |
| core_clk skew | 0.6 ns | 0.544 slow, 0.243 fast (plan's budget 0.5) | ramie9-21 checks | yes |
| adc_clk skew, capture and DAC launch registers | 0.5 ns | 0.147 and 0.321 slow, 0.079 and 0.120 fast | ramie9-21 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.148 rise and 0.072 fall at slow, 0.076 and 0.050 at fast | ramie9-21 checks | yes |
| static IR drop per rail | 3% | 0.34% (4.12 mV) on the worse rail | signoff-ramie9-21 | yes |
| bench: reflectors, latency, update pass, throughput | 9; 16 periods; 64 cycles; 40 MSPS | 9; 11.5 (spread 0); 50; 40.002 | signoff-ramie9-21 bench | yes |
| scan shift through every chain | exact length | 2425, 2425, 2424, 322, 145 | ramie9-21 checks | yes |
| LVS, routing, equivalence, crossings, gate-level simulation, mutants | clean | LVS 24 of 24, the rest pass | signoff-ramie9-21 | yes |
| power, typical corner, workload activity (the derivative's goal) | 31.3 mW | 29.167 mW | signoff-ramie9-21 | yes |
| standard-cell area (the derivative's goal) | 1,095,000 um2 | 1,083,650 um2 | signoff-ramie9-21 | yes |
| DRC with fill | clean | clean, every deck | signoff-ramie9-21 | yes |
| parasitics for every loaded net | all | one spare tie net split by sign-off's extraction while its wiring is whole (`tool:` row) | signoff-ramie9-21 | no |
| antennas | clean | clean; the stricter reading without diode credit reported no item on ramie9-t2 and was not run on ramie9-21 | signoff-ramie9-21, ramie9-t2 | yes |

## Status

The RTL is complete at full size and passes every bench run, coverage (in CI), the mutants
check, gate-level simulation, equivalence and the RTL comparison. It was frozen at commit
2842cc1 and changed after that only where a report called for it: signoff-3 found core_clk
setup at -0.148 ns in the update engine's interpolation multiply, and the three commits up
to c5f6981 pipeline that multiply over three stages, add DOPPLER in the second stage of the
gain multiplier and form the range and phase advances behind the late-read registers
(`runs/update_engine.rst`). The pass now takes at most 41 core cycles of the 64 allowed, and the
DAC words are unchanged. The mutants check catches 27 of 30 in its full draw and 17 of 20
in its control draw on the base in signoff-20 (26 of 30 and 17 of 20 on the patched copies
of both ECOs), and each survivor is described in `signoff/pending`. Survivors 93, 96 and 100, and 24 of release 1.2, are proved invisible
at their module's ports by `make prove-mutants`, and since release 1.4 survivors 2 and 91
too, under stated rules on their inputs (`runs/mutant_proofs.rst`). On the derivative,
`make prove-mutants-ramie9` proves that survivor 13, in which lane 2 also takes the shadow
words of lanes 0 and 1, leaves every output of lane 2 unchanged.
A fault that adds one unit below a truncation of the interpolation changes *v* at most
at one fraction in 2,048 or 8,192; `test=interpolation` places every reflector on such a point
and fails on each of the three faults of that kind tried (`runs/interpolation.rst`).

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

The release run of c52f74a (release 1.4) ended with SIGNOFF OPEN for the base, ECO 1 and
ECO 2: every check passes but slack, and slack is open only at the DAC pins. The DAC window
(DR3) stays open after three attempts, at -0.114 ns setup and -0.086 ns hold at slow and
about -0.17 ns setup at typical and fast on the base: the pads' own variation and
rise-fall difference take 1.10 ns of the 1.20 ns window at slow, and a delay cell on the
forwarded clock centres each edge at one corner only. It is listed in `signoff/pending`, so
the chip is **not signed off**. The capacitance pin that release 1.0 left open (301.2 fF
against 300 fF in signoff-5) is closed by the eco rounds' 20% capacitance margin
(`runs/eco_cap_margin.rst`) and, since release 1.3, by upsizing every driver over 80% of
its slow-corner limit.

The chip is one flat sign-off level, so flat timing across a hierarchy does not apply.
`signoff` measures everything it can on the base and both ECOs. On the derivative one
`tool:` row stands (`ramie9:parasitics`): sign-off's extraction splits the network of one
spare tie net whose routed wiring is whole, and its routing and LVS items stand in for it
(`runs/release_15.rst`).

## Releases

Release 1.5 adds the derivative `ramie9`: release 1.4's product with `LANES` = 3 (nine
reflectors, ten SRAMs) on its own 2,562 um die, with both ECOs' changes in its RTL (*Ramie
plan*, Nine-reflector derivative; `signoff/ramie9.toml`). Its sources are generated by
`make ramie9-source`, its bench passes every run with cases for three lanes, and its
survivor 13 of the mutants check is proved invisible by `make prove-mutants-ramie9`. Its
core_clk trunk is branched, one branch to each lane region, and every ADC capture register
reads its pad through one delay cell, which holds the lanes to 0.148 ns at slow. The base
carries delay cells on its ADC capture scan links (`runs/adc_hold.rst`), and ECO 2 reads a
spare buffer on a full copy where a gate's net has wiring above Metal4.

The release run (`runs/release_15.rst`) is `make -k -j3 THREADS=7 signoff
SIGNOFF_ARGS=--record` on a clean clone of 893774b. The base and ECO 1 come from it. ECO 2
stopped there at its check of nets above Metal4 and was built again in the same clone with
the spare stage of 7759b28, and the derivative, whose lane delay cells had no supply nets,
was built again from its tree stage at b83df92. Verdict lines:

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-trig (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie9 (not signed off): 27 passed; open: parasitics, slack; not applicable: frozen, rebuilt, levels, faults, record

The base and both ECOs are open only at the DAC window, as in release 1.4, and pass the
project's checks 7 of 7; ECO 2 passes frozen 12 of 12 with no cell added, moved or removed
and 120 nets rerouted. The derivative passes the project's checks 7 of 7 and is open at the
DAC window, at core_clk setup (-0.167 ns on 4 endpoints in one lane's multiplier, whose
launch and capture registers hang on two trunk branches) and at one spare tie net that
sign-off's extraction splits (`tool:` row). Each is listed in `signoff/pending`. A second
build for `make compare-release` was not made.

Release 1.4 is commit c52f74a. It puts 34 spare modules into the base (gates, a delay
cell, a diode and a scan register each, 6,539 um2 with their ties, 0.82% of the cell area;
*Ramie plan*, Spare cells), makes ECO 1 on it as before, and adds CONTROL.TRIG_FALLING
(`doc/interface.rst`, Trigger and swap) as ECO 2 in metal alone on ECO 1's final database
(`runs/eco_trig.rst`): 40 spare gates, a spare buffer and a spare register take the
change, 17 dead gates are tied, no cell is added, moved or removed, and only Metal1 to
Metal4 and Via1 to Via3 change. The tree stage groups each clock gate's registers by side
of every SRAM, which took core_clk skew from 0.626 ns (route-16) to 0.470 ns. Its release
run (`runs/release_14.rst`) is `make -k -j3 THREADS=7 signoff SIGNOFF_ARGS=--record` on a
clean clone of c52f74a with an empty build folder, from 10:22 to 12:09 (1 h 47 min), beside
other builds. Verdict lines:

    SIGNOFF OPEN ramie (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-clip (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN ramie-trig (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

Slack is open only at the DAC window rows of the pending list. ramie-clip passes frozen
(5 of 5) and its goals (13 cells added, 58 nets rerouted), ramie-trig passes frozen (12 of
12, Metal5 and the layers above it unchanged) and its goals (no cell added, moved or
removed, 122 nets rerouted against 150), and the power and area goals pass on all three.
The project's checks pass 7 of 7 on all three. The same commit's build inputs were built
three times (route-17 and repeat-17 at 4b68155, route-18 at c52f74a, which changes only
the pending list), and `make compare-release` found every stage database of the base, ECO 1
and ECO 2 equal. Commits after c52f74a change only documents and run records. The first
release run of release 1.4 (route-16, clip-16, trig-16 at 04302fc), which failed the
project's skew check, is described in the same record and in `runs/eco_trig.rst`.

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
1.5's base and ECO 1 by `make -k -j3 THREADS=7 signoff` at 893774b, and its ECO 2 and
derivative by the later makes that `runs/release_15.rst` describes, release 1.4 by `make -k -j3 THREADS=7 signoff` at c52f74a, release 1.3 by `make -j2 THREADS=7 signoff` at cdc6d83, release 1.2 by `make -j2 THREADS=8 signoff`
at d6df315, release 1.1 by `make` and then `make signoff` at f05431d, release 1.0 likewise
at 6010dc3. The databases of each release's figures are named below: route-20, clip-20,
trig-20b and ramie9-21 for release 1.5, route-18, clip-18 and trig-18 for release 1.4, route-14 and clip-14 for release 1.3, route-8 and clip-8 for release 1.2, route-6 for release 1.1, route-5 for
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
trig-20b, made after release 1.5's release run, whose converter ports ECO 2 leaves as
clip-20 has them) and the bench's `LATENCY` lines. `doc/integration.rst` describes the views, the
port timing as measured, the latency and what is and is not signed off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification: `plan.rst` (structure, clocks, floorplan), `interface.rst` (pins, registers, arithmetic), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file; `ramie_chip` is the top with the pad ring |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench `ramie_tb` |
| `constraints/` | `ramie_func.sdc` and `ramie_shift.sdc`, with `ramie_common.sdc` sourced by both |
| `flow/` | the Tcl flow for Yosys and OpenROAD, one script a stage, procedures in `flow/lib/`, the derivative's own settings in `flow/ramie9/` |
| `eco/` | the RTL and bench changes of release 1.2 (ECO 1) and release 1.4 (ECO 2) as patches, and the script that applies them to copies |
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
| `make test` | the test command that CI runs (`tests/ci.sh`): the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`, the benches of both patched copies and of the derivative, the flow of the base and of the derivative through global placement with its checks, and `signoff run --early` on each stitched placement |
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
| `make prove-mutants`, `make prove-mutants-clip`, `make prove-mutants-ramie9` | the proofs that the mutants check's survivors 2, 91, 93, 96 and 100, 24 of release 1.2 and 13 of the derivative cannot be seen at their module's ports, 2 and 91 under stated input rules and 13 in the core's control loop (`runs/mutant_proofs.rst`; outside CI, about 10 minutes each) |
| `make ramie9-source` | the derivative's sources under `build/ramie9/src`: main's RTL, bench, model and cases with both ECOs' patches, `LANES` = 3 and cases for three lanes |
| `make ramie9-place`, `make ramie9`, `make ramie9-views` | the derivative's stages in `build/ramie9/flow` with `flow/ramie9/setup.tcl` over the base's settings: to placement with its timing and floorplan checks, to GDS, and its hand-off views |
| `make -j3 signoff` | everything from a clean checkout to the four GDS, then `signoff run` on `ramie`, `ramie-clip`, `ramie-trig` and `ramie9` and the project's checks on each database (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); with `-j3` each sign-off runs while the next ECO is built |
| `make compare-release SECOND_ROOT=DIR` | every stage database of the base, ECO 1 and ECO 2 against those of another build folder |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
