# Layout settings of the compact derivative, read after flow/settings.tcl

# Floorplan
# The outline that the first netlist gave at 65%, fixed once the first placement held it: 446 rows of 4,464 sites,
# 241.056 x 120.420 um of core, a die of 245.376 x 124.740 um
set core_utilization 0.65
set frozen_rows 446
set frozen_sites 4464

# Macros
# The bank row starts east of the west DCS queue, whose 42 um stand taller than the 32.6 um band under the row, and
# the rectangle queue follows the row's east end with its pins facing east, so that the east edge keeps its whole
# height for pins
set bank_row_left 12.4
set rect_queue_gap 2.0

# Pins
set pin_source_lef [file join [file dirname $::env(FLOW_DIR)] views cocoara_dsi.lef]

# Power grid
# The first column at 30 um puts four columns over the bank row, at 30, 80, 130 and 180 um, and a VDD bump at
# 230, 112.37 um beside the rectangle queue. Over the banks, M6 straps at twice release 1.0's pitch give the signals
# that cross the row a sixth more M6 tracks.
set bump_first_x 30.0
set bank_m6_pitch 5.4
# The IR map of the first placement put the worst drop on the short rows of the pin channels, under the
# pass-through's output repeaters, so the channels get M5 straps at the banks' 2.16 um pitch
set channel_m5_pitch 2.16

# Setup repair
# The repairs aim 20 ps past the period, because detailed routing took 5 ps from the scheduler's pick loop
# (tracker 0's hi_limit into issue_fields1) after the repair at global route had just met it
set setup_margin 20.0

# Placement
# The links take the whole band under the bank row, and the pass-through registers stand in the third pin channel
# from the west (channels count from 0), so that the bus crosses the die over the banks on M6
set south_band_height 30.5
set pass_box_channel 2
# The inputs are buffered before the first repair and the buffers stay beside their pins, since without them the
# timing model read isp_data_in 13.9 ps early at SS in the one-instance top, beyond the boundary terms
set buffer_inputs_first 1

# Clock trees
# The pass-through stands in a pin channel, so there is no band below the bank row for the clock buffers to keep out
# of
set pass_band_pattern {}
# A small root buffer keeps the clock pins' load low, since the timing models assume a sharp edge there and the
# ppi_clk root that the tree builder sized put the one-instance top's link output 10.5 ps beyond it
set clock_root_buffer BUFx4f_ASAP7_75t_SL

# Spare cells
# About 1% of the cells, placed after the utilization count: four NAND2 and four NOR2 a group beside the inverters,
# complex gates, buffer, scan flop and tie cell, twice as dense over the register file
set spare_prefix spare_
set spare_share 0.01
set spare_placed_cells 48000
set spare_gates {INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_clock_port core_clk
set spare_group_cells [dict merge $spare_gates [list $spare_flop_master 1 $spare_tie_master 1]]
set spare_group_size [tcl::mathop::+ {*}[dict values $spare_group_cells]]
set spare_group_count [expr {round($spare_share * $spare_placed_cells / $spare_group_size)}]
set spare_count_tolerance 0.1
set spare_dense_patterns {u_csr_regs* u_csr_bridge*}
set spare_band_depth 8.0
# A grid at the 17 um that the open area gives for 30 groups puts one row in the 24.5 um of the south band below
# the spares' keep-out, and a grid at 12 um puts two
set spare_pitch 12.0

# Hand-off views
# The abstract writer's default growth merged the pins' own wiring at the north and west edges into obstructions
# inside the spacing of six pins, and a top's router found no access to them
set views_bloat_factor 1
