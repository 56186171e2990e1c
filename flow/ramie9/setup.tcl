# floorplan
# The lane column leaves a wider strip at the east edge for the combiner, the output FIFO
# and the DAC launch registers of three lanes.
set east_band 120.0

# spare cells, at the base's pitch over the larger core
set spare_coarse_grid 6
set spare_fine_centre {475.0 940.0}

# clock tree
# The trunk ends at the sink centre of each lane and of the west part, one branch each.
set trunk_regions lanes
set trunk_lane_reach 450.0
set trunk_branch_step 0.05

# Gate copies of at most 32 registers keep each gated subtree to two levels, since a
# third level put a lane's shadow registers 0.4 ns behind the ungated ones in ramie9-t1.
set gate_cluster_size 32
set clock_cluster_diameter 100
set clock_buffer_distance 150

# A late gate moved up a branch's tree loads the upper nets and delays every register
# below them (latest register 3.686 to 3.808 ns on ramie9-t1), so core_clk gates stay
# where the tree builder put them.
set advance_clocks {adc_clk}

# The derivative's capture registers are clocked 0.2 to 0.4 ns earlier than the base's,
# which leaves each lane near the hold repair's margin: on ramie9-t2 the repair put a delay
# cell in front of 12 of the 24 capture registers and the lane offsets spread by 0.684 ns
# (rise) and 0.765 ns (fall) at slow. Every capture register gets the same cell instead.
set adc_lane_delay_cell sg13g2_dlygate4sd3_1
