set design ramie_chip
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]

set delay_line_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sine_table_master RM_IHPSG13_1P_512x32_c2_bm_bist
set rcs_bank_master RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_masters [list $delay_line_master $sine_table_master $rcs_bank_master]

# corners: name, cell suffix, pad suffix, sram suffix
set corners {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
}

proc corner_libs {corner} {
  foreach {name cells pads srams} $::corners {
    if {$name ne $corner} {
      continue
    }
    set libs [list \
      $::platform_dir/lib/sg13g2_stdcell_$cells.lib \
      $::platform_dir/lib/sg13g2_io_$pads.lib]
    foreach master $::sram_masters {
      lappend libs $::sram_dir/lib/${master}_$srams.lib
    }
    return $libs
  }
  error "unknown corner $corner"
}

# synthesis
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8
set tie_span 40.0
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_period_ps 8333

# floorplan
# The core is sized from the synthesized netlist: its cell area, the scan twins that replace
# its flops, and the growth that ties and repair added at placement in run place-booth
# (713,994 um2 against 660,000 um2 after scan replacement).
set target_utilization 0.52
set placement_growth 1.08
set site CoreSite
set site_width 0.48
set row_height 3.78
set pad_length 180.0
set pad_width 80.0
set bondpad_size 70.0
set sealring_offset 70.0
set ring_margin 20.0
set pad_slots 19
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

set macro_halo 20.0
set macro_channel_min 40.0
set soft_channel_max 90.0
set lane_channel 150.0
set rcs_channel 128.0
set rcs_bank_gap 40.0
set east_band 85.0
set west_band 100.0
set north_band 110.0

# power grid
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set stripe_width 2.2
set stripe_pitch 75.6
set stripe_offset 13.6
set macro_strap_width 2.2
set macro_strap_pitch 40.0

# routing
# Metal2 carries the cells' pins and the SRAM pins, so the global router leaves most of it
# to the detailed router.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# placement
set place_density 0.60
set pad_cell_ports {adc_d* dac_d* dac_clk}
set pad_cell_inset 12.0
set setup_margin 0.15
set hold_margin 0.05
set max_utilization 70

# spare cells
# Each module holds gates that can form a small change of the control logic, a hold delay,
# an antenna diode and one scan register. Modules stand on a 5 x 5 grid over the core and
# a 3 x 3 grid at a third of its pitch between the register file and chirp control, where
# small changes land most often (centre in core coordinates). A point on an SRAM or its
# halo moves to the nearest edge. Each entry gives kind, master and the tie of its inputs.
# The inputs are split between the two kinds of tie, so that a module needs three tie
# cells of tie_fanout inputs at most, and the spares with their ties stay under 1% of the
# cell area.
set spare_cells {
  nand2 sg13g2_nand2_1 low nand2 sg13g2_nand2_1 low nor2 sg13g2_nor2_1 low
  nor2 sg13g2_nor2_1 low inv sg13g2_inv_1 high mux2 sg13g2_mux2_1 high
  xor2 sg13g2_xor2_1 low a21oi sg13g2_a21oi_1 low buf sg13g2_buf_2 high
  delay sg13g2_dlygate4sd3_1 high diode sg13g2_antennanp none flop sg13g2_sdfrbpq_1 high
}
set spare_coarse_grid 5
set spare_fine_grid 3
set spare_fine_centre {420.0 660.0}
set spare_area_limit 0.01

# clock tree
set trunk_buffer sg13g2_buf_16
set trunk_spacing 200.0
set trunk_layers {Metal3 Metal4 Metal5}
set trunk_regions none
set macro_clock_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer sg13g2_buf_8
set clock_gated_buffer sg13g2_buf_8
set clock_cluster_size 8
set clock_cluster_diameter 60
set dummy_load_inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_buffer_distance 100
set gate_cluster_size 48
set advance_clocks {core_clk adc_clk}
# ADC capture lanes: a delay cell put in front of every capture register by the tree stage,
# or none, which leaves the lanes to the hold repair
set adc_lane_delay_cell {}

# a derivative's own settings over these
if {[info exists ::env(BLOCK_SETUP)] && $::env(BLOCK_SETUP) ne ""} {
  source $::env(BLOCK_SETUP)
}
