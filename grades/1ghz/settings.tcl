# Layout settings of the 1 GHz grade, read after flow/settings.tcl

# Repair
set setup_margin 0.0

# Pins
# Copy release 1.0's pins from its committed abstract, so that the grade drops into the same place in the chip.
set pin_source_lef [file join [file dirname $::env(FLOW_DIR)] views cocoara_dsi.lef]

# Spare cells
set spare_prefix spare_
set spare_share 0.01
set spare_placed_cells 48000
set spare_gates {INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1}
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_clock_port core_clk
set spare_group_cells [dict merge $spare_gates [list $spare_flop_master 1 $spare_tie_master 1]]
set spare_group_size [tcl::mathop::+ {*}[dict values $spare_group_cells]]
set spare_group_count [expr {round($spare_share * $spare_placed_cells / $spare_group_size)}]
set spare_count_tolerance 0.1

# Spares keep out of the 10 um below the bank row's halo. The pass-through band reaches 7.2 um below the halo in the
# grade's layouts.
set spare_band_depth 10.0
set spare_open_area [expr {$frozen_sites * 0.054 * $frozen_rows * 0.270
  - ($bank_row_span + 2 * $macro_halo) * (84.0 + $macro_halo + $spare_band_depth)
  - 2 * (8.36 + $macro_halo) * (42.0 + $macro_halo) - (16.72 + $macro_halo) * (21.6 + $macro_halo)}]
set spare_pitch [expr {sqrt($spare_open_area / $spare_group_count)}]

# Placement
# The inputs are buffered before the first repair and the buffers stay beside their pins, since the timing model of
# a layout without them read port paths more than 10 ps away from the block's netlist in a one-instance top
set buffer_inputs_first 1

# Routing
# Keep the router off the layer above the block pins, since a top's router found no access to a south pin under an
# M6 wire of the block (DRT-0073)
set pin_access_depth 0.5
