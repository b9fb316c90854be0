# Hold ECO on the routed design

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 5_route fast
set ::clock_tree_built 1
set eco_margin $hold_margin
set eco_modes {func shift}
set eco_buffer BUFx2_ASAP7_75t_R
set eco_rounds 3

# Read both modes' constraints at the fast corner alone, where hold binds. The first set_mode takes the place of the
# default mode and keeps its corner, while the shift mode gets a scene of its own from the libraries already read.
set_mode func
read_constraints
set_mode shift
define_scene shift_fast -mode shift -liberty $fast_libs
read_constraints $::env(SHIFT_SDC)
set_mode func
set_dont_use $dont_use_cells

# Name the scene of a mode at a corner
proc scene {mode corner} {
  if {$mode == "func"} {
    return $corner
  }
  return ${mode}_$corner
}

# Collect the hold ends of a mode under a limit at one corner, with their slacks
proc hold_ends {mode corner limit} {
  set_mode $mode
  set report $::report_dir/eco_hold_ends_$mode.rpt
  report_checks -path_delay min -corner [scene $mode $corner] -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -format end -digits 3 > $report
  set channel [open $report]
  set ends {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> pin slack]} {
      lappend ends $pin $slack
    }
  }
  close $channel
  return $ends
}

# Find the worst hold slack of a mode at one corner
proc hold_worst {mode corner} {
  set worst ""
  foreach {pin slack} [hold_ends $mode $corner 1e9] {
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report hold at the fast corner for each mode
proc report_modes {stage} {
  foreach mode $::eco_modes {
    set ends [hold_ends $mode fast $::eco_margin]
    set failing 0
    foreach {pin slack} $ends {
      if {$slack < 0} {
        incr failing
      }
    }
    puts [format "eco: %-7s %-5s hold fast worst %8.1f ps, %3d ends under %.1f ps, %3d failing" \
      $stage $mode [hold_worst $mode fast] [expr {[llength $ends] / 2}] $::eco_margin $failing]
  }
  set_mode func
}

# Read the parasitics of each corner. Sign-off's extraction is taken if it matches this database, since the repair
# should see the wires that sign-off times, and the flow's own extraction serves otherwise.
proc read_corner_parasitics {} {
  set folder ""
  if {[info exists ::env(ECO_PARASITICS)]} {
    set folder $::env(ECO_PARASITICS)
  }
  set files [dict create fast $folder/FF.spef]
  set found [expr {$folder != "" && [file exists $folder/FF.spef]}]
  if {$found} {
    set log $::report_dir/eco_spef_read.log
    log_begin $log
    foreach mode $::eco_modes {
      dict for {corner file} $files {
        read_spef -corner [scene $mode $corner] $file
      }
    }
    log_end
    set channel [open $log]
    set faults [regexp -all -line {^\[(?:WARNING|ERROR) STA-[0-9]+\]} [read $channel]]
    close $channel
    if {$faults == 0} {
      puts "eco: parasitics from sign-off's extraction in $folder"
      return
    }
    puts "eco: sign-off's parasitics in $folder do not match this database ($faults warnings, see $log)"
  } else {
    puts "eco: no sign-off parasitics in '$folder'"
  }

  # Extract the routed wires instead
  puts "eco: parasitics from the flow's own extraction"
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::report_dir/eco_hold_before.spef
  read_mode_parasitics $::report_dir/eco_hold_before.spef
}

# Read one parasitics file for every scene
proc read_mode_parasitics {file} {
  foreach mode $::eco_modes {
    foreach corner $::loaded_corners {
      read_spef -corner [scene $mode $corner] $file
    }
  }
}

# Record each cell's master and place and each net's pins, to find later what the ECO touched
proc snapshot {} {
  set cells [dict create]
  foreach inst [[design_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[design_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells that are new, or whose master or place changed
proc changed_cells {cells} {
  set added {}
  set changed {}
  foreach inst [[design_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $inst
    } elseif {[dict get $cells $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return [list $added $changed]
}

# Time the routed design on sign-off's wires
read_corner_parasitics
report_modes before
set before [snapshot]

# Take out the fill, so that the hold cells find room
remove_fillers

# Open an incremental routing session around the edits
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair hold in each mode with the flow's margin. Ends that already meet the margin get no padding, and the clock tree
# and the routed cells stay where they are, so that the patch stays small.
foreach mode $eco_modes {
  set_mode $mode
  repair_timing -hold -hold_margin $eco_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# Pad the ends that repair left under the margin with a buffer before the load pin
set padded 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set inserted 0
  foreach mode $eco_modes {
    foreach {pin slack} [hold_ends $mode fast $eco_margin] {
      if {[llength [get_pins -quiet $pin]] == 0} {
        puts "eco: $pin at $slack ps is a port, left to the report"
        continue
      }
      incr padded
      incr inserted
      insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_hold_${padded}_ -net_name eco_hold_net_${padded}_
      puts "eco: $pin at $slack ps in $mode padded with eco_hold_${padded}_"
    }
  }
  if {$inserted == 0} {
    break
  }
}
set_mode func

# Legalize the new and resized cells alone. The others are locked meanwhile and set back to placed.
lassign [changed_cells [lindex $before 0]] added resized
set locked {}
foreach inst [[design_block] getInsts] {
  if {$inst ni $added && $inst ni $resized && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt

# List the cells that the ECO added or changed
lassign [changed_cells [lindex $before 0]] added changed
foreach inst $added {
  puts "eco: added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $changed {
  puts "eco: changed [$inst getName] [[$inst getMaster] getName]"
}
puts "eco: [llength $added] cells added, [llength $changed] cells resized or moved"

# Find the nets whose pins changed, moved or are new, and take off their wires, so that they are routed afresh
set touched [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set nets_before [lindex $before 1]
foreach net [[design_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [net_pins $net]} {
    dict set touched $name $net
  }
}
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] == "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to reroute, $clock_nets of them clock nets"

# Fill the rows again before routing, because the decap cells carry M1 obstructions that the router must see
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_fill_placement.rpt

# Route the touched nets globally, then in detail
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_time_limit $route_time_limit -verbose 1
global_connect

# Count the markers that the router left, and check the antenna rules
set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set channel [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers markers left by the router"
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antennas nets break the antenna rules"
report_cells eco

save_stage 5_2_eco

# Time the result on the flow's own extraction, after the database is saved
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/eco_hold_after.spef
read_mode_parasitics $report_dir/eco_hold_after.spef
report_modes after
