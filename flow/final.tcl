# Final database, netlist and extracted timing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 5_2_eco
set ::clock_tree_built 1
read_constraints

# Remove the pin keepouts, which only steer the router
if {[info exists pin_access_depth]} {
  remove_pin_access_keepouts
}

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

# Extract the routed wires, and check slew, load and fanout on them at both corners. Slack is judged one corner at a time
# by the timing stage that follows.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
foreach corner $loaded_corners {
  read_spef -corner $corner $layout_dir/6_final.spef
}
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_cells final
