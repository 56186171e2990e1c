# Ramie-RTE radar target emulator chip, nine-reflector derivative: the specification's
# limits for sign-off. One level, "ramie9": the whole chip (pad ring and core), laid out
# flat, with LANES = 3 and ten SRAMs. Pinout, clocks, modes and port timing are those of
# "ramie". Clocks: core_clk 120 MHz, adc_clk 40 MHz (both edges), dac_clk (adc_clk
# inverted, forwarded on its own output pad), spi_sck up to 20 MHz. Modes: "func" and
# "shift" (scan shift at 25 MHz). The implementation's configuration, signoff/ramie9.toml,
# includes this file and adds files, modes, macros and pad views.

kind = "block"
kit = "ihp-sg13g2"

# About 43,000 standard cells are planned (31,000 for two lanes and one lane more at the
# 11,800 cells of trial synthesis); this is the ceiling of twice that.
cells = 86000

[limits]
ir_drop_pct = 3.0                    # static drop, each supply net

[routing]
top_layer = "Metal5"                 # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"       # TopMetal1 and TopMetal2 carry power

[decks]
density = true                       # the chip is filled

# Slow (1.08 V, 125 C) for setup and hold, fast for hold, typical for power and drop.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]

# Clocks, functional mode. uncertainty_ns is [hold, setup].
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk", "dac_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# Clocks, scan shift: every clock pad is driven at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk", "dac_clk", "spi_sck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

# Any other clock the SDC may create (a virtual clock, say).
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC data, DDR: valid from 2.5 ns before to 2.5 ns after each adc_clk edge at the pins,
# written against the launching edge: -min 2.5, -max 12.5 - 2.5 = 10.0, on both edges.
[[timing.port]]
name = ["adc_d"]
modes = ["func"]
input_ns = [2.5, 10.0]
both_edges = true
against = "pin"

# DAC data, DDR against the forwarded dac_clk at the pins: every pin switches within
# +/-1.0 ns of each dac_clk edge. Window [skew, -skew], setup multicycle 0, hold -1.
[[timing.port]]
name = ["dac_d"]
modes = ["func"]
output_ns = [1.0, -1.0]
both_edges = true
against = "pin"

# SPI mode 0, against the rising edge of spi_sck at a 50 ns period: MOSI and CS set up
# 20 ns before and held 5 ns after it; MISO, launched on the falling edge, valid 15 ns
# after that edge, which is 10 ns before the next rising edge.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [5.0, 30.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]
against = "pin"

# Any other timed port, in either mode (the tester's pins in shift): inputs settle within
# a quarter of the period after the clock edge and hold 5% of it; outputs are strobed a
# quarter of the period before the next edge.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [5.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [5.0, 25.0]
output_pct = [0.0, 25.0]

# The board: every input driven as by a mid-size buffer, every output loaded with 8 pF
# (the DAC's pins; the same load is taken for the others).
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 8000.0

# Figures of the bench's workload run.
[[goal]]
figure = "bench_latency_samples"     # ADC pin to DAC pin at zero delay, in sample periods
max = 16

[[goal]]
figure = "bench_latency_spread_samples"   # that latency, largest minus smallest over the chirps
max = 0

[[goal]]
figure = "bench_update_cycles"       # core cycles from a chirp trigger to the last shadow write
max = 64

[[goal]]
figure = "bench_throughput_msps"     # DAC output samples per microsecond, steady state
min = 40.0

[[goal]]
figure = "bench_reflectors"          # reflectors served, three per lane
min = 9

[[goal]]
figure = "die_area_um2"              # square die with its seal ring, from the core at 52% utilization: about 1,880 um core, 2,560 um die
max = 6580000
