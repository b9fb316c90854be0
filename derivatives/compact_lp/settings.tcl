# Layout settings of the low-power compact derivative, read after flow/settings.tcl

# Start from release 3.0's floorplan, grid, placement bands and spare plan
source [file join [file dirname $::env(FLOW_DIR)] derivatives compact settings.tcl]

# Pins
# Every signal pin stays where release 3.0 placed it, so the abstract is read for places, not for edge order
set pin_source_lef [file join [file dirname $::env(FLOW_DIR)] views compact cocoara_dsi.lef]
