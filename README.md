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
figures are from run route-2 (RTL 2842cc1, flow 5381b1d, `runs/route_2.rst`) and the second
whole sign-off run on it, signoff-2 (`runs/signoff_route2.rst`). The project's own checks
ran on the same database (`scripts/run_checks.sh build/flow/final.odb`). The bench figures
come from signoff-2 too, and CI repeats them on every landing.

| target (the specification's) | limit | measured | run | met |
|---|---|---|---|---|
| standard cells at first synthesis | about 31,000 | 35,109 (Booth multipliers, `LANES` = 2) | route-2, `runs/lanes.rst` | chosen |
| utilization at RTL freeze | 52% | 51.8% at placement (710,997 um2 of cells and 641,977 um2 of SRAMs over 2,612,359 um2), 55.9% after the trees and routing | route-2 | yes |
| setup, both modes, slow, 5% OCV | 0 | func core_clk -1.682 ns (update engine), shift +1.081 ns | signoff-2 | no |
| hold, both modes, slow and fast | 0 | core_clk -0.021 ns at fast in both modes (RCS data inputs), +0.063 ns at slow; DAC pins -0.208 ns at slow | signoff-2 | no |
| core_clk setup after placement (a flow milestone) | -0.42 ns | +0.006 func | route-2 place | yes |
| core_clk insertion from the pad's core pin | 3.5 ns | 2.852 slow, 1.317 fast | route-2 checks | yes |
| core_clk skew | 0.6 ns | 0.571 slow, 0.288 fast | route-2 checks | yes |
| adc_clk skew, capture registers (from the adc_clk pin) | 0.5 ns | 0.088 slow, 0.039 fast | route-2 checks | yes |
| adc_clk skew, DAC launch registers (from the adc_clk pin) | 0.5 ns | 0.165 slow, 0.059 fast | route-2 checks | yes |
| ADC lane data minus clock delay, lane to lane | 0.4 ns | 0.042 rise and 0.061 fall at slow, 0.027 and 0.037 at fast | route-2 checks | yes |
| DAC pins within +/-1.0 ns of dac_clk | 0 slack | output setup -1.227 ns and hold -0.208 ns at slow, setup -0.575 ns at fast | signoff-2, `runs/dac_clock.rst` | no |
| static IR drop per rail | 3% | 0.27% (3.26 mV) | signoff-2 | yes |
| latency ADC pin to DAC pin | 16 periods | 11.5 (12.5 at other clock phases) | bench `test=workload` | yes |
| latency spread over chirps | 0 | 0 | bench `test=workload` | yes |
| update pass after a trigger | 64 cycles | 38 | bench `test=workload` | yes |
| throughput | 40 MSPS | 40.002 | bench `test=workload` | yes |
| reflectors | 6 | 6 | bench `test=workload` | yes |
| scan shift through every chain | exact length | 1750, 1750, 1750, 322, 145 registers | route-2 checks | yes |
| no unknown control output after reset (Icarus) | none | none in 13,610 samples | route-2 checks | yes |
| DRC with fill | clean | 15 density items with the old fill (signoff-2); none with the fill of commit 534b66a on the same route-2 layout, LVS clean (`runs/fill_density.rst`) | fill-2 | yes, flow not yet rebuilt |
| LVS, routing, equivalence, crossings | clean | clean | signoff-2 | yes |
| antennas | clean | one net at a ratio of 276 against 200 | signoff-2 | no |
| slew, capacitance, fanout | within limits | 10 SRAM inputs at up to 0.747 ns slew against 0.595 ns; one register clock pin at 163 ps against 150 ps (typical) | signoff-2 | no |

## Status

The RTL is complete at full size and passes every bench run, coverage (99.8% of lines,
99.4% of branches, in CI), the mutants check, gate-level simulation, equivalence and the
RTL comparison. The RTL is frozen at commit 2842cc1, the last commit that changed `rtl/`,
and later changes need a reason from a report, a review or a failing test. The runs since
then called for none: the timing misses of signoff-1614 came from placement and the clock
trees, not from the logic.

The chip is placed and routed on a 1,614.72 x 1,617.84 um core (die 2,298 um square with
its seal ring, 5.28 mm2) with its pad ring, eight SRAMs, power grid, five stitched scan
chains and clock trees, and its GDS carries the kit's seal ring and the project's own fill.
The second whole `signoff run` (signoff-2) ended with SIGNOFF FAIL after 94 minutes: antenna, clocks and record failed, and drc, slack and electrical were open. Every clock-tree and converter-port skew
target of the project's scripts is now met. What stays open is core_clk setup on the
update engine, a small core_clk hold miss at the fast corner, the DAC window, one antenna,
ten SRAM input slews, and one clock pin slew. Each is listed in
`signoff/pending`, so the chip is **not signed off**. The eco stage (`make eco`), which
took setup to -0.125 ns and hold to +0.050 ns on the routed database, stops in the detailed
router (DRT-1010) and does not yet feed the GDS.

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
| `make cts route gds` | clock trees, global routing with repair, detailed routing, fill, seal ring and GDS |
| `make eco` | the repair of the routed database on its extracted parasitics; it stops with DRT-1010 (see `runs/route_2.rst`) and feeds nothing yet |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's checks |

Every stage writes its own database under `build/flow/` and reruns only when the content of
its inputs changes.
