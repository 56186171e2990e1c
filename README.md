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
figures are from run route-3 (RTL 2842cc1, flow 426ae9c, `runs/route_3.rst`) and the third
whole sign-off run on it, signoff-3 (`runs/signoff_route3.rst`). The project's own checks
ran on the same database (`scripts/run_checks.sh build/flow/final.odb`). The bench figures
come from signoff-3 too, and CI repeats them on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,109 (Booth multipliers, `LANES` = 2) | route-2, `runs/lanes.rst` | chosen |
| utilization at RTL freeze | 52% | 51.8% at placement (710,997 um2 of cells and 641,977 um2 of SRAMs over 2,612,359 um2), 55.9% after the trees, routing and eco stage | route-3 | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk -0.148 ns (update engine multiply, 11 endpoints), shift +1.081 ns | signoff-3 | no |
| hold, both modes, slow and fast | 0 | core_clk +0.039 ns at fast, +0.095 ns at slow; DAC pins -0.207 ns at slow | signoff-3 | no (DAC pins) |
| core_clk setup after placement (a flow target) | -0.42 ns | +0.006 func | route-2 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 2.860 slow, 1.315 fast | route-3 checks | yes |
| core_clk skew | 0.6 ns | 0.522 slow, 0.265 fast | route-3 checks | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.087 slow, 0.039 fast | route-3 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.165 slow, 0.059 fast | route-3 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.043 rise and 0.062 fall at slow, 0.028 and 0.039 at fast | route-3 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -1.232 ns and hold -0.207 ns at slow, setup -0.853 ns at typical and -0.578 ns at fast | signoff-3, `runs/dac_clock.rst` | no |
| static IR drop per rail | 3% | 0.27% VDD (3.26 mV), 0.24% VSS (2.92 mV) | signoff-3 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 (12.5 at other clock phases) | bench `test=workload` | yes |
| latency spread over chirps | 0 | 0 | bench `test=workload` | yes |
| update pass after a trigger | 64 cycles | 38 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1750, 1750, 1750, 322, 145 registers | route-3 checks | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples | route-3 checks | yes |
| DRC with fill | clean | clean, every deck (935 bond-pad markers inside the kit's black boxes not counted) | signoff-3 | yes |
| LVS, routing, equivalence, crossings | clean | clean | signoff-3 | yes |
| antennas | clean | clean (one net at ratio 276 in signoff-2) | signoff-3 | yes |
| slew, capacitance, fanout | within limits | 9 SRAM inputs of lane 0 at up to 1.083 ns slew against 0.595 ns, one buffer at 308.8 fF against 300 fF; register clock pins within 150 ps | signoff-3 | no |

## Status

The RTL is complete at full size and passes every bench run, coverage (99.8% of lines,
99.4% of branches, in CI), the mutants check, gate-level simulation, equivalence and the
RTL comparison. The RTL is frozen at commit 2842cc1, the last commit that changed `rtl/`,
and later changes need a reason from a report, a review or a failing test. The runs up to
signoff-2 called for none, since their misses came from placement and the clock trees. The
setup miss of signoff-3 lies in the logic of the update engine's first multiply and is the
first report that could call for an RTL change. None has been made.

The chip is placed and routed on a 1,614.72 x 1,617.84 um core (die 2,298 um square with
its seal ring, 5.28 mm2) with its pad ring, eight SRAMs, power grid, five stitched scan
chains and clock trees, and its GDS carries the kit's seal ring and the project's own fill.
After routing, two eco rounds repair the extracted database and route every signal net
again. The third whole `signoff run` (signoff-3) ended with SIGNOFF FAIL after 80 minutes
because the antenna and clocks checks now pass and their pending rows were stale; those
rows are removed. DRC, LVS and every other check pass except slack and electrical, which
stay open: core_clk setup at -0.148 ns in the update engine's multiply, the DAC window,
nine SRAM input slews and one capacitance. Each is listed in `signoff/pending`, so the chip
is **not signed off**. A third eco round with a buffer beside each slow SRAM input, tried
on a copy of route-3, left two SRAM pins just over their limit and setup at -0.119 ns
(`runs/signoff_route3.rst`); the flow now contains that step, and no full build has run
with it yet.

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
| `make cts route eco gds` | clock trees, global routing with repair, detailed routing with antenna repair, two rounds of repair on the extracted parasitics (each routing every signal net again), fill, seal ring and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's checks |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
