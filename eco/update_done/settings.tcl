# Layout settings of release 2.1, read after flow/settings.tcl

# The grade's floorplan, grid, placement bands, spare plan, input buffers at the pins and keepouts above the pins
source [file join [file dirname $::env(FLOW_DIR)] grades 1ghz settings.tcl]
