# Spare cells

set block [design_block]
set db [ord::get_db]
set core [$block getCoreArea]
set halo [dbu $macro_halo]

# Collect the keep-outs: every macro with its halo, and the bank row with the band below it
set keepouts {}
set bank_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] != $bank_master} {
    continue
  }
  if {$bank_row == {}} {
    set bank_row [list [$box xMin] [$box yMin] [$box xMax]]
  }
  lassign $bank_row west bottom east
  set bank_row [list [expr {min($west, [$box xMin])}] [expr {min($bottom, [$box yMin])}] [expr {max($east, [$box xMax])}]]
}
if {$bank_row == {}} {
  error "spares: no $bank_master in the design"
}
lassign $bank_row west bottom east
set band_box [list [expr {$west - $halo}] [expr {$bottom - $halo - [dbu $spare_band_depth]}] [expr {$east + $halo}] \
  [$core yMax]]
lappend keepouts $band_box

# Name the region of a point: band by height, column by the bank row's span
proc spare_region {x y} {
  lassign $::band_box west bottom east
  if {$y < [$::core yMin] + [dbu $::south_band_height]} {
    set band south
  } elseif {$y < $bottom} {
    set band middle
  } else {
    set band north
  }
  if {$x < $west} {
    return $band-west
  } elseif {$x < $east} {
    return $band-middle
  }
  return $band-east
}

# Measure a group laid out in one row
set group_width 0
dict for {master_name count} $spare_group_cells {
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "spares: no master $master_name"
  }
  incr group_width [expr {$count * [$master getWidth]}]
}

# Lay an even grid over the core and keep the points whose group clears every keep-out by a halo
set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set rows [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set reach_x [expr {$group_width / 2 + $halo}]
set reach_y $halo
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    set open [expr {$x - $reach_x > [$core xMin] && $x + $reach_x < [$core xMax]}]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $reach_x > $x0 && $x - $reach_x < $x1 && $y + $reach_y > $y0 && $y - $reach_y < $y1} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend points [list $row $column $x $y]
    }
  }
}
set open_points [llength $points]
if {![info exists spare_dense_patterns] && $open_points < $spare_group_count} {
  error "spares: $open_points open points on a $columns x $rows grid for $spare_group_count groups, lower spare_pitch"
}

# Where a layout names the cells of a unit that ECOs reach most, such as the register file, the grid is twice as dense
# over the box that holds the middle nine tenths of them: each open point there gains a second one at the middle of
# its cell of the grid, numbered past the grid's own rows and columns so that group names keep their form, and the
# groups there are counted by open area
set dense_points {}
if {[info exists spare_dense_patterns]} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $spare_dense_patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] < 20} {
    error "spares: [llength $xs] cells match $spare_dense_patterns, too few to place the dense groups by"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  set dense_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lassign $dense_box dense_x0 dense_y0 dense_x1 dense_y1
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $rows}]
  set base_points {}
  foreach point $points {
    lassign $point row column x y
    if {$x >= $dense_x0 - $step_x / 2 && $x <= $dense_x1 + $step_x / 2 && $y >= $dense_y0 - $step_y / 2 && $y <= $dense_y1 + $step_y / 2} {
      lappend dense_points $point
    } else {
      lappend base_points $point
    }
  }
  # The second points, on the same keep-outs
  set extra {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 1.0) * $step_x)}]
      set y [expr {[$core yMin] + round(($row + 1.0) * $step_y)}]
      if {$x < $dense_x0 - $step_x / 2 || $x > $dense_x1 + $step_x / 2 || $y < $dense_y0 - $step_y / 2 || $y > $dense_y1 + $step_y / 2} {
        continue
      }
      set open [expr {$x - $reach_x > [$core xMin] && $x + $reach_x < [$core xMax] && $y + $reach_y < [$core yMax]}]
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $reach_x > $x0 && $x - $reach_x < $x1 && $y + $reach_y > $y0 && $y - $reach_y < $y1} {
          set open 0
          break
        }
      }
      if {$open} {
        lappend extra [list [expr {$rows + $row}] [expr {$columns + $column}] $x $y]
      }
    }
  }
  set dense_points [concat $dense_points $extra]
  if {[llength $dense_points] == 0} {
    error "spares: no open point in the dense box of $spare_dense_patterns"
  }
  set points $base_points
  set open_points [llength $points]

  # Measure the open area in the box, grown by half a grid step, and outside it on a 1 um lattice
  set dense_area 0
  set other_area 0
  set lattice [dbu 1.0]
  for {set x [expr {[$core xMin] + $lattice / 2}]} {$x < [$core xMax]} {incr x $lattice} {
    for {set y [expr {[$core yMin] + $lattice / 2}]} {$y < [$core yMax]} {incr y $lattice} {
      set open 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set open 0
          break
        }
      }
      if {!$open} {
        continue
      }
      if {$x >= $dense_x0 - $step_x / 2 && $x <= $dense_x1 + $step_x / 2 && $y >= $dense_y0 - $step_y / 2 && $y <= $dense_y1 + $step_y / 2} {
        incr dense_area
      } else {
        incr other_area
      }
    }
  }
  puts [format "spares: dense box %.1f %.1f to %.1f %.1f um around %d cells of %s, %d points and %d um2 open in it, %d um2 outside" \
    [microns $dense_x0] [microns $dense_y0] [microns $dense_x1] [microns $dense_y1] [llength $xs] $spare_dense_patterns \
    [llength $dense_points] $dense_area $other_area]
}

# Take an even share of the open points where there are more than groups. With a dense box, the box takes at least
# twice the groups that its open area would take at the density outside.
set chosen {}
set remaining $spare_group_count
if {[llength $dense_points] > 0} {
  set dense_count [expr {int(ceil(2.0 * $spare_group_count * $dense_area / ($other_area + 2.0 * $dense_area)))}]
  if {$dense_count > [llength $dense_points]} {
    error "spares: $dense_count groups for the dense box and [llength $dense_points] points in it, lower spare_pitch"
  }
  for {set index 0} {$index < $dense_count} {incr index} {
    lappend chosen [lindex $dense_points [expr {$index * [llength $dense_points] / $dense_count}]]
  }
  set remaining [expr {$spare_group_count - $dense_count}]
}
if {$remaining > $open_points} {
  error "spares: $open_points open points for $remaining groups, lower spare_pitch"
}
for {set index 0} {$index < $remaining} {incr index} {
  lappend chosen [lindex $points [expr {$index * $open_points / $remaining}]]
}

# Build each group on a tie-low cell of its own. The gates and the tie cell are dont_touch, so that repair neither
# sizes, merges nor removes them. The flop stays free, because the tree builder refuses a dont_touch sink.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set region_groups [dict create]
set region_cells [dict create]
set type_cells [dict create]
foreach point $chosen {
  lassign $point row column x y
  set group $spare_prefix${row}_$column
  set low [odb::dbNet_create $block ${group}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${group}_tie]
  [$tie findITerm L] connect $low
  set members [list $tie]
  dict for {master_name count} $spare_group_cells {
    if {$master_name == $spare_tie_master} {
      continue
    }
    set master [$db findMaster $master_name]
    regexp {^([A-Z]+[0-9]*)x} $master_name -> kind
    for {set number 1} {$number <= $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${group}_[string tolower $kind]_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
      }
      lappend members $inst
    }
  }

  # Place the group in a row centred on its point, on the site grid, for detailed placement to legalize
  set cell_x [expr {$x - $group_width / 2}]
  set cell_x [expr {[$core xMin] + ($cell_x - [$core xMin]) / $site_width * $site_width}]
  set cell_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  foreach inst $members {
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getName] != $spare_flop_master} {
      $inst setDoNotTouch 1
    }
    dict incr type_cells [[$inst getMaster] getName]
  }
  $low setDoNotTouch 1

  set region [spare_region $x $y]
  dict incr region_groups $region
  dict incr region_cells $region [llength $members]
}
global_connect

# Report the groups by region and the cells by type
set placed 0
foreach count [dict values $type_cells] {
  incr placed $count
}
puts [format "spares: %d groups, %d cells, on %d of %d points of a %d x %d grid at %.1f um" $spare_group_count $placed \
  [llength $chosen] $open_points $columns $rows $spare_pitch]
foreach region [lsort [dict keys $region_groups]] {
  puts [format "spares: %-13s %3d groups, %4d cells" $region [dict get $region_groups $region] [dict get $region_cells $region]]
}
dict for {master_name count} $type_cells {
  puts [format "spares: %-22s %4d cells" $master_name $count]
}
