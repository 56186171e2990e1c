# Ramie radar target emulator

Ramie is a radar target emulator chip for IHP SG13G2. It captures a complex IF from a 12-bit
DDR ADC at 40 MSPS, holds the last 512 samples of it in a delay line, and for each of six
reflectors reads a delayed sample, shifts it in frequency with a numerically controlled
oscillator and scales it by a gain taken from a radar cross-section map. The reflectors are
summed, rounded to 14 bits and sent to a DDR DAC with a forwarded clock. A chirp trigger
swaps in each reflector's next range, velocity and gain, and an SPI slave loads the
registers and tables. The core runs at 120 MHz with two lanes of three reflectors, eight
SRAMs and about 35,000 standard cells inside a pad ring.

![placed chip](runs/ramie_place_1614.png)

The chip is **not signed off**. See the status below.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The layout
figures are from run route-1614 (RTL b70c1bb, flow ef1f375) and the first whole sign-off
run on it, signoff-1614 (`runs/signoff_route1614.rst`). The bench figures come from that
run too, and CI repeats them on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,156 (Booth multipliers, `LANES` = 2) | signoff-1614, `runs/lanes.rst` | chosen |
| utilization at RTL freeze | 52% | 52.0% at placement, 56.0% after the tree and routing | route-1614 | at placement |
| setup, both modes, slow, 5% OCV | 0 | func -3.594 ns (lane 1 multiply), shift +0.755 ns | signoff-1614 | no |
| hold, both modes, slow and fast | 0 | -1.097 ns slow (DAC pins), core_clk -0.253 slow, -0.123 fast | signoff-1614 | no |
| core_clk setup after placement (a flow milestone) | -0.42 ns | -0.413 func, +23.93 shift | route-1614 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 3.301 slow, 1.697 fast | `runs/checks.rst` | yes |
| core_clk skew | 0.6 ns | 0.824 slow, 0.504 fast | `runs/checks.rst` | no |
| adc_clk skew, capture registers | 0.5 ns | 1.219 slow, 0.721 fast | `runs/checks.rst` | no |
| adc_clk skew, DAC launch registers | 0.5 ns | 0.744 slow | `runs/checks.rst` | no |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.456 slow, 0.376 fast | `runs/checks.rst` | no |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -0.798 ns, output hold -1.097 ns at slow | signoff-1614 | no |
| static IR drop per rail | 3% | 0.32% (3.88 mV) | signoff-1614 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 (12.5 at other clock phases) | bench `test=workload` | yes |
| latency spread over chirps | 0 | 0 | bench `test=workload` | yes |
| update pass after a trigger | 64 cycles | 38 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1750, 1750, 1750, 322, 145 registers | `runs/checks.rst` | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples | `runs/checks.rst` | yes |
| DRC with fill | clean | 19 density items | signoff-1614 | no |
| LVS, routing, antennas, equivalence, crossings | clean | clean | signoff-1614 | yes |
| slew, capacitance, fanout | within limits | clock buffers at fanout 44, SRAM read pins at 92 fF | signoff-1614 | no |

## Status

The RTL is complete at full size and passes every bench run, coverage (99.8% of lines,
99.4% of branches), the mutants check, gate-level simulation, equivalence and the RTL
comparison. The chip is placed and routed on a 1,614.72 x 1,617.84 um core (die 2,298 um
square in the sign-off figures) with its pad ring, eight SRAMs, power grid, five stitched
scan chains and clock trees, and its GDS carries the kit's seal ring and the project's own
fill. The first whole `signoff run` gave SIGNOFF FAIL: timing (the lane 1 complex multiply
and the DAC window), electrical rules, fill density and the missing run record. Every
open item is listed in `signoff/pending`, so the chip is **not signed off** and the RTL is
not frozen.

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
| `make cts route eco gds` | clock trees, global routing with repair, detailed routing, the repair of the routed database on its extracted parasitics, fill, seal ring and GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's checks |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
