# Functional ECO setup repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_common.tcl
open_corner_stage 7_1_patch slow
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set block [design_block]

# Time the patched and routed design on its extracted wires
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::report_dir/eco_setup_$stage.spef
  read_spef -corner slow $::report_dir/eco_setup_$stage.spef
  report_clock_slacks eco_$stage
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $::report_dir/eco_setup_$stage.rpt
}
extract_and_report before

# Lock every cell but the patch's own: no start cell is resized, moved, cloned or removed
set added [dict create]
set channel [open $report_dir/eco_added.txt]
foreach line [split [string trim [read $channel]] \n] {
  dict set added [lindex $line 0] 1
}
close $channel
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isFiller]
      && ![string match DECAP* [[$inst getMaster] getName]]} {
    lappend locked $inst
  }
}
set_dont_touch [get_cells [lmap inst $locked {$inst getName}]]
puts "eco: [llength $locked] start cells locked, [dict size $added] patch cells free"

# Record the cells and nets, to find what the repair changes
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_nets [snapshot_nets]

# Repair slew, load and setup on the patch's cells, inside an incremental routing session. The margin covers the
# difference between the flow's timing and sign-off's at the slow corner, where the flow read 18 ps less.
set eco_setup_margin 20.0
remove_fillers
start_incremental_route
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal

# Legalize the new and resized cells alone
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] != [cell_state $inst]} {
    lappend moving $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $moving && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_setup_placement.rpt

# Report the cells that the repair added or changed
set added_now 0
set changed_now 0
foreach inst $moving {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added_now
    puts "eco: added $name [[$inst getMaster] getName]"
  } else {
    incr changed_now
    puts "eco: changed $name [[$inst getMaster] getName]"
  }
}
puts "eco: setup repair added $added_now cells and resized or moved $changed_now"

# Route the nets of the repaired cells and those whose pins changed
route_touched setup $before_nets $moving
unset_dont_touch [get_cells [lmap inst $locked {$inst getName}]]
report_cells eco_setup

# The hold ECO of the flow takes this database as its routed start
save_stage 5_route

extract_and_report after
