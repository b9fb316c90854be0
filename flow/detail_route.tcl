# Fill and detailed routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

# Fill the rows before routing, because the decap cells carry M1 obstructions that the router must see
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/route_placement.rpt
report_cells fill

# Route on the global routes' guides
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_time_limit $route_time_limit -verbose 1

# Count the markers that the router left
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $markers markers left by the router"

# Check the antenna rules and the wiring on the routed design
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "antennas: $antennas nets break the rules after routing"
set wiring_faults [check_wiring]
puts "route: $wiring_faults wiring faults"

save_stage 5_route
