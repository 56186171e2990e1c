# Ramie radar target emulator

Ramie is a radar target emulator chip for IHP SG13G2. It captures a complex IF from a 12-bit
DDR ADC at 40 MSPS, holds the last 512 samples of it in a delay line, and for each of six
reflectors reads a delayed sample, shifts it in frequency with a numerically controlled
oscillator and scales it by a gain taken from a radar cross-section map. The reflectors are
summed, rounded to 14 bits and sent to a DDR DAC with a forwarded clock. A chirp trigger
swaps in each reflector's next range, velocity and gain, and an SPI slave loads the
registers and tables. The core runs at 120 MHz with two lanes of three reflectors, eight
SRAMs and about 35,000 standard cells inside a pad ring.

![placed chip](runs/ramie_place.png)

The chip is **not signed off**. See the status below.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The layout
figures are from run route-4 (RTL c5f6981, flow 8217cfe, `runs/route_4.rst`) and the
fourth whole sign-off run on it, signoff-4 (`runs/signoff_route4.rst`). The project's own
checks ran on the same database (`scripts/run_checks.sh build/flow/final.odb`). The bench
figures come from signoff-4 too, and CI repeats them on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,106 (Booth multipliers, `LANES` = 2) | route-4, `runs/lanes.rst` | chosen |
| utilization at RTL freeze | 52% | 50.0% at scan insertion, 52.1% at placement (720,819 um2 of cells and 641,977 um2 of SRAMs over 2,617,795 um2), 56.4% after the trees, routing and eco rounds (834,825 um2 of cells) | route-4 | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk +0.070 ns, shift +0.828 ns; DAC pins -0.105 ns | signoff-4 | no (DAC pins) |
| hold, both modes, slow and fast | 0 | core_clk +0.021 ns at fast, +0.091 ns at slow; DAC pins -0.117 ns at slow | signoff-4 | no (DAC pins) |
| core_clk setup after placement (a flow target) | -0.42 ns | -0.012 func | route-4 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 3.136 slow, 1.494 fast | route-4 checks | yes |
| core_clk skew | 0.6 ns | 0.531 slow, 0.309 fast | route-4 checks | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.254 slow, 0.082 fast | route-4 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.150 slow, 0.092 fast | route-4 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.254 rise and 0.055 fall at slow, 0.072 and 0.043 at fast | route-4 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -0.105 ns and hold -0.117 ns at slow, setup -0.171 ns at typical and -0.165 ns at fast (the pads alone take 1.10 of the 1.20 ns window at slow) | signoff-4, `runs/dac_window.rst` | no |
| static IR drop per rail | 3% | 0.30% VDD (3.58 mV), 0.30% VSS (3.58 mV) | signoff-4 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 (12.5 at other clock phases) | bench `test=workload` | yes |
| latency spread over chirps | 0 | 0 | bench `test=workload` | yes |
| update pass after a trigger | 64 cycles | 41 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1778, 1778, 1778, 322, 145 registers | route-4 checks | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples | route-4 checks | yes |
| datapath reset tree insertion (a flow target) | 8.333 ns | 2.462 ns at slow on placement parasitics, 5 levels for 3,541 sinks (scan_en 9 levels, 5.869 ns) | route-4 checks | yes |
| DRC with fill | clean | clean, every deck (935 bond-pad markers inside the kit's black boxes not counted) | signoff-4 | yes |
| LVS, routing, equivalence, crossings | clean | clean | signoff-4 | yes |
| antennas | clean | clean | signoff-4 | yes |
| slew, capacitance, fanout | within limits | two pins of one lane 1 net at 2.614 ns against the 2.5 ns slew limit; every SRAM input and every capacitance within limits (9 SRAM inputs and one capacitance over in signoff-3) | signoff-4 | no |

## Status

The RTL is complete at full size and passes every bench run, coverage (in CI), the mutants
check, gate-level simulation, equivalence and the RTL comparison. It was frozen at commit
2842cc1 and changed after that only where a report called for it: signoff-3 found core_clk
setup at -0.148 ns in the update engine's interpolation multiply, and the three commits up
to c5f6981 pipeline that multiply over three stages, add DOPPLER in the second stage of the
gain multiplier and form the range and phase advances behind the late-read registers
(`runs/update_engine.rst`). The pass now takes 41 core cycles of the 64 allowed, and the
DAC words are unchanged.

The chip is placed and routed on a 1,618.08 x 1,617.84 um core (die 2,298 um square with
its seal ring, 5.28 mm2) with its pad ring, eight SRAMs, power grid, five stitched scan
chains and clock trees, and its GDS carries the kit's seal ring and the project's own fill.
Every SRAM input is driven by a buffer held in front of its pins, and the reset and test
nets are buffer trees. core_clk setup is met on the routed database before any repair
(+0.076 ns at slow on the flow's extraction) and at sign-off (+0.070 ns). After routing,
the DAC port is rebuilt with a driver in front of every pad, its registers on a clock
branch of their own and a delay for each dac_clk edge (`runs/dac_window.rst`). Two eco
rounds then repair hold and slew on the extracted database, and a last stage routes any
net that they left without a wire.

The fourth whole `signoff run` (signoff-4) ended with SIGNOFF OPEN after 82 minutes: 27 checks pass, DRC and LVS included, and slack and electrical stay open. The DAC window (DR3)
stays open after three attempts, at -0.105 ns setup and -0.117 ns hold at slow and about
-0.17 ns setup at typical and fast: the pads' own variation and rise-fall difference take
1.10 ns of the 1.20 ns window at slow, and a delay cell on the forwarded clock centres each
edge at one corner only. Two pins of one lane 1 net are 0.114 ns over the 2.5 ns slew limit
that sign-off holds every pin to, because the eco rounds repair slew against the cells'
Liberty limit (2.507 ns) on the flow's own extraction, with no margin. Each is listed in `signoff/pending`, so the chip is **not signed off**.

The chip is one flat sign-off level, so flat timing across a hierarchy does not apply.
`signoff` measures everything it can on this design; no `tool:` row was needed.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification: `plan.rst` (structure, clocks, floorplan), `interface.rst` (pins, registers, arithmetic), `design_review.rst`, `integration.rst` |
| `rtl/` | SystemVerilog, one module per file; `ramie_chip` is the top with the pad ring |
| `model/` | the bit-exact Python model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench `ramie_tb` |
| `constraints/` | `ramie_func.sdc` and `ramie_shift.sdc`, with `ramie_common.sdc` sourced by both |
| `flow/` | the Tcl flow for Yosys and OpenROAD, one script a stage, procedures in `flow/lib/` |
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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's checks |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
