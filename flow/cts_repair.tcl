# Timing repair behind the clock trees, slow corner

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 4_1_tree slow
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair setup, then hold with the flow's margin, and legalize. The fast corner's hold follows in a session of its own.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt

# Report the repaired tree and timing
estimate_parasitics -placement
report_clock_skew
report_clock_slacks cts
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/cts_timing.rpt
report_cells cts

save_stage 4_2_repair
