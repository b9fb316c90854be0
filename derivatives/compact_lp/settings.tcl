# Layout settings of the low-power compact derivative, read after flow/settings.tcl

# Start from release 3.0's floorplan, grid, placement bands and spare plan
source [file join [file dirname $::env(FLOW_DIR)] derivatives compact settings.tcl]

# Pins
# Every signal pin stays where release 3.0 placed it, so the abstract is read for places, not for edge order
set pin_source_lef [file join [file dirname $::env(FLOW_DIR)] views compact cocoara_dsi.lef]

# Placement
# The inputs are buffered before the first repair and the buffers stay beside their pins, since repair had driven
# isp_data[3] from a buffer 80 um in and the block's timing model then read 13 ps early on that input
set buffer_inputs_first 1

# Clock trees
# A small root buffer keeps the clock pins' load low, since the timing models assume a sharp edge there and the
# ppi_clk root that the tree builder sized (BUFx12) put the one-instance top's link output 10.8 ps beyond it
set clock_root_buffer BUFx4f_ASAP7_75t_SL
