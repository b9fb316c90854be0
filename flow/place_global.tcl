# Global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_scan
read_constraints
check_constraints place_global 1
set_dont_use $dont_use_cells

# Label each cell with its unit: named cells by their instance name, the others by the units of the cells that share
# their nets, over a few rounds, since synthesis leaves the gates between registers without a module name
proc label_units {units rounds} {
  set block [design_block]
  set labels [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict for {unit patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set labels $inst $unit
          break
        }
      }
      if {[dict exists $labels $inst]} {
        break
      }
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $labels $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] != "CORE"} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $labels $neighbour]} {
            dict incr votes [dict get $labels $neighbour]
          }
        }
      }
      set best ""
      dict for {unit count} $votes {
        if {$best == "" || $count > $best_count} {
          set best $unit
          set best_count $count
        }
      }
      if {$best != ""} {
        dict set found $inst $best
      }
    }
    set labels [dict merge $labels $found]
  }
  return $labels
}

# Find the band below the bank row
set block [design_block]
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $bank_master} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - [dbu $macro_halo])}]
  }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set pass_west [expr {$middle_x - [dbu [expr {$pass_box_width / 2.0}]]}]
set pass_east [expr {$middle_x + [dbu [expr {$pass_box_width / 2.0}]]}]
set south_top [expr {[$core yMin] + [dbu $south_band_height]}]
set unit_boxes [dict create \
  link0 [list [$core xMin] [$core yMin] $middle_x $south_top] \
  link1 [list $middle_x [$core yMin] [$core xMax] $south_top] \
  pass [list $pass_west $south_top $pass_east $band_top]]

# A layout may hold the pass-through registers in one of the bank row's pin channels instead, numbered from 0 at the
# west, so that the bus crosses the die over the banks
if {[info exists pass_box_channel]} {
  if {$pass_box_channel < 0 || $pass_box_channel > 3} {
    error "place: pass_box_channel $pass_box_channel names no channel of the four between the bank pairs"
  }
  set bank_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $bank_master} {
      set box [$inst getBBox]
      lappend bank_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set bank_boxes [lsort -integer -index 0 $bank_boxes]
  dict set unit_boxes pass [list [lindex $bank_boxes [expr {2 * $pass_box_channel}] 1] [lindex $bank_boxes 0 2] \
    [lindex $bank_boxes [expr {2 * $pass_box_channel + 1}] 0] [lindex $bank_boxes 0 3]]
}

# Fence the units in their bands, and report each one's share of its box
set labels [label_units $unit_patterns $unit_label_rounds]
set unit_area [dict create]
foreach unit [dict keys $unit_patterns] {
  dict set unit_area $unit 0.0
}
dict for {inst unit} $labels {
  set master [$inst getMaster]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach unit $fenced_units {
  lassign [dict get $unit_boxes $unit] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $unit]
  set members 0
  dict for {inst label} $labels {
    if {$label == $unit} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "place: %-7s %6d cells, %7.1f um2 in %5.1f x %4.1f um (%.0f%%)" $unit $members [dict get $unit_area $unit] \
    [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] \
    [expr {100.0 * [dict get $unit_area $unit] / ([microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]])}]]
}
foreach unit [dict keys $unit_patterns] {
  if {$unit ni $fenced_units} {
    puts [format "place: %-7s %6d cells, %7.1f um2, not fenced" $unit [llength [lsearch -all [dict values $labels] $unit]] \
      [dict get $unit_area $unit]]
  }
}

# Place timing-driven around the fixed macros and pins
global_placement -timing_driven -density $place_density

# Take the fences off, because the cells that the tree and repair add later belong to no unit and must find room
# anywhere. Detailed placement keeps the units where global placement put them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Lift the channel density limits, because the legalizer refuses the taps that lie under them
foreach blockage [[design_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Report the estimated timing
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max

save_stage 3_gpl
