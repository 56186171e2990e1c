{
  "top": "ramie_chip",
  "files": [
    "rtl/ramie_pkg.sv",
    "rtl/adc_if.sv",
    "rtl/chirp_ctl.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/complex_mac.sv",
    "rtl/dac_if.sv",
    "rtl/elastic_fifo.sv",
    "rtl/event_sync.sv",
    "rtl/gated_register.sv",
    "rtl/lane.sv",
    "rtl/pointer_sync.sv",
    "rtl/ram_dp512x32.sv",
    "rtl/ram_sp512x16.sv",
    "rtl/ram_sp512x32.sv",
    "rtl/ramie_chip.sv",
    "rtl/ramie_core.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/signed_mult.sv",
    "rtl/spi_slave.sv",
    "rtl/sync_bit.sv",
    "rtl/upd_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "adc_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ramie_tb",
    "files": ["tb/ramie_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=moving +seed=2",
      "+test=interpolation +seed=12",
      "+test=dr1_taps +seed=3",
      "+test=dr2_tables +seed=4",
      "+test=dr8_trigger_step +seed=5",
      "+test=pass_writes +seed=6",
      "+test=access_rules +seed=7",
      "+test=fifo_errors +seed=8",
      "+test=resets +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ramie_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/ramie_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["A 500 MHz GaAs Digital RF Memory Modulator IC, Architecture section"]}
}
