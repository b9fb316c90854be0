# Top timing on the block's model at one corner

source [file join [file dirname [info script]] report_paths.tcl]
set corner $::env(TOP_CORNER)

# Read the model alone as the block's library cell
read_liberty $::env(TOP_MODEL)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)

# Read the block's clocks and budget origins, then the top's constraints
source $::env(TOP_ORIGINS)
read_sdc $::env(TOP_SDC)

report_listed_paths $::env(TOP_PATHS) $::env(TOP_REPORT) $corner
