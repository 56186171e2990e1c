[timing]
max_fanout = 8
max_slew_ns = 2.5

[[mode]]
name = "func"
sdc = ["constraints/ramie_func.sdc"]
vars = { TEST_PINS_FREE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/ramie_shift.sdc"]

# pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# delay lines, sine tables and RCS banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["g_dac_d*u_pad/pad", "u_pad_dac_clk/pad", "u_pad_spi_miso/pad", "g_scan*u_pad_out/pad"]
reason = "the board loads every output pin with 8 pF, above the output pads' Liberty limit of 2.1 to 2.6 pF at the slow corner but inside their delay tables (15 and 30 pF)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan registers and stitches the five chains after synthesis, so the chains exist only in the layout"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "spi_sck runs only during frames, so the SPI registers take rst_n with no synchronizer. rst_n must be high one SPI period before spi_cs_n falls, so its release always meets a stopped spi_sck"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.adc_reset", "u_core.u_regs.dac_reset", "u_core.u_datapath_reset.stage2", "u_core.u_adc_reset.stage2", "u_core.u_dac_reset.stage2", "u_core.u_in_fifo.write_restart", "u_core.u_in_fifo.read_restart", "u_core.u_out_fifo.write_restart", "u_core.u_out_fifo.read_restart"]
modes = ["func"]
reason = "the chip reset, the soft resets and the FIFO restarts assert asynchronously and are released through a reset synchronizer in each receiving domain"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["chirp_trig"]
reason = "the chirp trigger pin is asynchronous and is sampled by a two-register synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.write_*", "u_core.u_in_fifo.read_*", "u_core.u_out_fifo.write_*", "u_core.u_out_fifo.read_*"]
to = ["u_core.u_in_fifo.u_*_pointer_sync.*", "u_core.u_out_fifo.u_*_pointer_sync.*"]
reason = "FIFO pointers cross in Gray code, one bit changing per word, into a two-register synchronizer for each bit. Synthesis may keep the top bit under its binary name, since both registers hold the same value"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_overflow_sync.toggle", "u_core.u_dac_underflow_sync.toggle", "u_core.u_out_fifo.started"]
reason = "FIFO error events cross as toggles and the running state as a level, each through a two-register synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_regs.answer_toggle"]
reason = "the SPI request and the read answer are each announced by a toggle that crosses through a two-register synchronizer"

# held words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.memory", "u_core.u_out_fifo.memory"]
reason = "a FIFO word is written before the pointer that covers it, and the reader takes it only once the synchronized pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_address", "u_core.u_spi.request_data"]
reason = "the request registers hold still until the next frame, and core_clk loads them only on a change of the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_answer.data_out"]
reason = "the answer word is held in core_clk, and spi_sck loads it at the last dummy bit only once the synchronized answer toggle matches the request"
