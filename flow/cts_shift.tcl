# Hold repair in scan shift

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 4_2_repair
set ::clock_tree_built 1

# Read the shift constraints alone. The layout constraints time the scan inputs for setup only, while shift checks their
# hold against the mean clock arrival, so that hold is repaired here.
read_constraints $::env(SHIFT_SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_clock_slacks shift

# Repair hold at both corners and legalize
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_shift_placement.rpt

# Report the shift timing and the cells
estimate_parasitics -placement
report_clock_slacks shifted
report_cells shifted

save_stage 4_cts 1
