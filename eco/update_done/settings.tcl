# Layout settings of release 2.1, read after flow/settings.tcl

# Start from the grade's floorplan, grid, placement bands and spare plan
source [file join [file dirname $::env(FLOW_DIR)] grades 1ghz settings.tcl]

# Placement
# The inputs are buffered before the first repair and the buffers stay beside their pins, since repair had driven
# isp_data inputs from buffers deep in the core and the block's timing model then read 15 ps early on them
set buffer_inputs_first 1

# Routing
# The router ran a wire on M6 over the south edge's pins, and a top's router then found no access to ppi1_data[25]
set pin_access_depth 0.5
