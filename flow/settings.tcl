# Layout settings by stage

set design_name cocoara_dsi

# Floorplan
set core_utilization 0.53
set core_aspect 0.5
set core_margin 2.16

# The outline fixed at RTL freeze: 492 rows of 4,924 sites, 265.896 x 132.840 um of core
set frozen_rows 492
set frozen_sites 4924
set tap_distance 25.0
set tap_master TAPCELL_ASAP7_75t_R

# Macros
set macro_halo 2.0
set bank_master fakeram_256x128
set rect_queue_master fakeram7_128x64
set dcs_queue_master fakeram7_256x32
set bank_row_span 190.0

# The pin channels keep room for the hold buffers that the SRAM inputs need later.
set channel_max_density 60

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_tracks 2
set link_pin_span 40.0

# Routing
set signal_layer_bottom M2
set signal_layer_top M7
set supply_layer_top M9

# Power grid
set bump_pitch 50.0
set bump_size 16.0

# Scan
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24
set scan_async_inputs {te0 te1}

# Placement
set place_density 0.62

# Units by instance name. The fenced ones are held in their bands below the bank row during global placement: link 0
# in the south-west, link 1 in the south-east and the pass-through registers at the middle of the band above them,
# so that each half of the bus is about half the width.
set unit_patterns {
  link0 {u_packetizer0*}
  link1 {u_packetizer1*}
  pass {u_pass_through*}
  middle {u_write_scheduler* u_tracker* u_line_banks*}
  fill {u_line_fill*}
  registers {u_csr_regs* u_csr_bridge* u_rect_queue*}
}
set fenced_units {link0 link1 pass}
set south_band_height 28.0
set pass_box_width 80.0
set unit_label_rounds 8
set setup_margin 0.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Clock trees
set port_buffer BUFx2_ASAP7_75t_R
set clock_max_skew 40.0
set clock_max_sink_slew 70.0
set clock_cluster_size 24
set clock_cluster_diameter 40.0
set hold_margin 5.0
set pass_band_pattern u_pass_through*
set band_clearance_rows 2

# SRAM clocks lead the register mean at the fast corner by the macro hold (50 ps), the hold uncertainty (8 ps) and the
# margin (5 ps), less the shortest launch (about 20 ps), plus half the register skew (15 ps). See the plan.
set sram_clock_lead 60.0
set sram_branch_master BUFx24_ASAP7_75t_SL
set sram_branch_reach 1.0
set sram_buffer_master BUFx6f_ASAP7_75t_SL

# Routing
set clock_layer_bottom M4
set route_adjustments {M2-M7 0.25}
set route_time_limit 5400

# Fill of every threshold voltage, since each row segment takes the implant of its neighbours
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
