# Die, core, rows and taps

source $::env(FLOW_DIR)/setup.tcl

# Read the synthesized netlist
read_physical_libraries
read_libraries
read_verilog $::env(DESIGN_NETLIST)
link_design $design_name
read_constraints
check_constraints floorplan

# Count the synthesized area
set block [design_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells of %.1f um2, macros %.1f um2" $cell_count $cell_area $macro_area]

# Size the core from the area and the taps, which are counted on a trial floorplan first
set tap [[$block getDataBase] findMaster $tap_master]
set site [$tap getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set tap_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_utilization}]
  set rows [expr {round(sqrt($core_area * $core_aspect) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {round($core_area / $core_height / $site_width)}]
  set core_width [expr {$sites * $site_width}]

  # Keep the outline that was fixed at RTL freeze
  if {[info exists frozen_rows]} {
    set rows $frozen_rows
    set sites $frozen_sites
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$sites * $site_width}]
  }
  puts [format "floorplan: pass %d, core %.3f x %.3f um (%d rows of %d sites)" $pass $core_width $core_height $rows $sites]

  # Make the die and the rows
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

  # Place the macros
  source $::env(FLOW_DIR)/macros.tcl

  # Insert taps, cutting the rows around the macros
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  # Measure the utilization
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_WELLTAP"} {
      lappend taps $inst
    }
  }
  set tap_count [llength $taps]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}]
  puts [format "floorplan: %d taps, utilization %.2f%% of %.1f um2" $tap_count [expr {100.0 * $utilization}] $core_area]
  if {abs($utilization - $core_utilization) < 0.001 || $pass == 3 || [info exists frozen_rows]} {
    break
  }

  # Clear the trial floorplan
  foreach inst $taps {
    odb::dbInst_destroy $inst
  }
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
}
# A frozen outline holds the netlist's growth since the freeze, up to one and a half points over the target
set utilization_over 0.005
if {[info exists frozen_rows]} {
  set utilization_over 0.015
}
if {$utilization - $core_utilization > $utilization_over || $core_utilization - $utilization > 0.005} {
  error [format "floorplan: utilization %.2f%% is off the target" [expr {100.0 * $utilization}]]
}

# Make the tracks and set the routing layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

save_stage 2_1_floorplan
