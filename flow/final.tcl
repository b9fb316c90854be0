# Final database, netlist and extracted timing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 5_2_eco
set ::clock_tree_built 1
read_constraints

# Write the database and the DEF ahead of extraction, which drops the router's patches
save_stage 6_final 1

# Write the netlist without the cells that only fill rows and tie wells
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell isFiller] || [$cell getType] == "CORE_WELLTAP" || [string match DECAP* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $layout_dir/6_final.v

# Extract the routed wires and time both corners on them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
report_clock_latency
report_clock_skew
report_clock_slacks final
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast >> $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_cells final
