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

# Put the slack-rich loads of a wide patch net behind a buffer
# The repair inserts no buffer in front of locked start cells, so a patch cell that drives many of them carries their
# whole load on its critical sink.
set eco_split_fanout 16
set eco_split_buffer BUFx4_ASAP7_75t_R
set eco_split_slack 100.0
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        lappend loads [list [get_full_name $pin] [get_property $pin slack_max]]
      }
    }
    if {[llength $loads] < $eco_split_fanout || [llength [$net getBTerms]] > 0} {
      continue
    }
    set worst [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
    set rich {}
    foreach load $loads {
      if {[lindex $load 1] > $worst + $eco_split_slack} {
        lappend rich [lindex $load 0]
      }
    }
    if {[llength $rich] == 0} {
      continue
    }
    # Free the loads' cells for the reconnection alone; they keep their size and place
    set load_cells [get_cells -of_objects [get_pins $rich]]
    unset_dont_touch $load_cells
    insert_buffer -buffer_cell $eco_split_buffer -net [$net getName] -load_pins [get_pins $rich] \
      -buffer_name ${name}_split -net_name [$net getName]_split
    set_dont_touch $load_cells
    puts [format "eco: %d of %d loads of %s put behind a buffer, worst load %.1f ps" [llength $rich] [llength $loads] \
      [$net getName] $worst]
  }
}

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
