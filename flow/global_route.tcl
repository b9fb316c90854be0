# Global routing and repair on the routes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 4_cts slow
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells

# Keep the layer above each pin free where a level asks for it
if {[info exists pin_access_depth]} {
  add_pin_access_keepouts $pin_access_depth
}

# Route signals on M2 to M7 and the clock trunks on M4 to M7
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Time the routes
estimate_parasitics -global_routing
report_clock_slacks routes

# Repair on the routes at the slow corner, then legalize and bring the touched routes up to date
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/grt_placement.rpt
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# Check the antenna rules on the routes. The kit's LEF gives none, so nothing is expected, and any finding is bridged,
# since the kit has no diode cell.
set antennas [check_antennas -report_file $report_dir/grt_antennas.rpt]
puts "antennas: $antennas nets break the rules on the routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Report the repaired timing
estimate_parasitics -global_routing
report_clock_slacks grt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/grt_timing.rpt
report_cells grt

save_stage 5_1_grt
