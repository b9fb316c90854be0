# Hold repair behind the clock trees, fast corner, both modes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 4_2_repair fast
set ::clock_tree_built 1

# Read the layout constraints as the functional mode and the shift constraints as a mode of their own. The layout
# constraints leave the test pins free but time the scan inputs for setup only, while shift checks their hold against
# the mean clock arrival.
set_mode func
read_constraints
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libs
read_constraints $::env(SHIFT_SDC)
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair hold in each mode with the flow's margin, and legalize
set scene_prefixes {func "" shift shift_}
foreach {mode prefix} $scene_prefixes {
  set_mode $mode
  report_clock_slacks ${mode}_before $prefix
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_hold_placement.rpt

# Report the fast corner's timing in each mode and the cells
estimate_parasitics -placement
foreach {mode prefix} $scene_prefixes {
  set_mode $mode
  report_clock_slacks ${mode}_held $prefix
}
set_mode func
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_hold_timing.rpt
report_cells held

save_stage 4_cts 1
