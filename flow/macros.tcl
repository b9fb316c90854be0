# Macro placement

proc macros_of {master_name} {
  set found {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Count the cells from a macro's outputs to the first port whose name starts with the prefix
proc distance_to_ports {inst_name prefix} {
  set frontier [list [[design_block] findInst $inst_name]]
  array set seen [list $inst_name 1]
  for {set depth 1} {$depth <= 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net == "NULL"} {
          continue
        }
        foreach bterm [$net getBTerms] {
          if {[string match $prefix* [$bterm getName]]} {
            return $depth
          }
        }
        foreach sink [$net getITerms] {
          set other [$sink getInst]
          if {![info exists seen([$other getName])]} {
            set seen([$other getName]) 1
            lappend next $other
          }
        }
      }
    }
    set frontier $next
  }
  return 1000
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_one_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[design_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-36s %-4s %8.3f %8.3f to %8.3f %8.3f" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set block [design_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Set the grids: x on the sites, y on the rows and on the M4 tracks of the macro pins
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$row_site getWidth]]
set row_dbu [$row_site getHeight]
set track_dbu [[[[ord::get_db] getTech] findLayer M4] getPitch]
set y_step_dbu $row_dbu
while {$y_step_dbu % $track_dbu != 0} {
  incr y_step_dbu $row_dbu
}
set y_step [microns $y_step_dbu]

# Find the macros by master
set banks [macros_of $bank_master]
set dcs_queues [macros_of $dcs_queue_master]
set rect_queues [macros_of $rect_queue_master]
if {[llength $banks] != 8 || [llength $dcs_queues] != 2 || [llength $rect_queues] != 1} {
  error "macros: expected 8 banks, 2 DCS queues and 1 rectangle queue, found [llength $banks], [llength $dcs_queues] and [llength $rect_queues]"
}

# Place the bank row along the north edge, four pairs facing each other across pin channels
lassign [master_size $bank_master] bank_width bank_height
set pair_pitch [expr {round($bank_row_span / 4.0 / $site_width) * $site_width}]
set row_left [snap_down [expr {($core_left + $core_right - 4 * $pair_pitch) / 2.0}] $site_width $core_left]
# A layout may start the row at a set distance from the core's west edge instead of centring it
if {[info exists bank_row_left]} {
  set row_left [snap_down [expr {$core_left + $bank_row_left}] $site_width $core_left]
}
set bank_y [snap_down [expr {$core_top - $bank_height}] $y_step 0.0]

# Keep the back-to-back banks of neighbouring pairs at least the M4 spacing apart, because a narrower sliver between
# their obstructions is a spacing fault that no routing can mend
set bank_gap [microns [[[[ord::get_db] getTech] findLayer M4] getSpacing]]
set east_offset [expr {floor(($pair_pitch - $bank_width - $bank_gap) / $site_width) * $site_width}]
set channel_width [expr {$east_offset - $bank_width}]
puts [format "macros: bank row %.3f um wide, channels %.3f um" [expr {4 * $pair_pitch}] $channel_width]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$row_left + $pair * $pair_pitch}]
  place_one_macro [lindex $banks [expr {2 * $pair}]] $pair_x $bank_y MY
  place_one_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$pair_x + $east_offset}] $bank_y R0
  create_blockage -region [list [expr {$pair_x + $bank_width}] $bank_y [expr {$pair_x + $east_offset}] $core_top] \
    -max_density $channel_max_density
}

# Decide which DCS queue serves which link from the ports that its read data reaches
set link0_queue [lindex $dcs_queues 0]
set link1_queue [lindex $dcs_queues 1]
set first_to_ppi0 [distance_to_ports $link0_queue ppi0_]
set first_to_ppi1 [distance_to_ports $link0_queue ppi1_]
set second_to_ppi0 [distance_to_ports $link1_queue ppi0_]
set second_to_ppi1 [distance_to_ports $link1_queue ppi1_]
if {$first_to_ppi1 < $first_to_ppi0 && $second_to_ppi0 < $second_to_ppi1} {
  lassign [list $link1_queue $link0_queue] link0_queue link1_queue
} elseif {!($first_to_ppi0 < $first_to_ppi1 && $second_to_ppi1 < $second_to_ppi0)} {
  puts "macros: DCS queues reach no PPI port apart, so they are taken in name order"
}

# Place the DCS queues at the south corners, pins facing the logic
lassign [master_size $dcs_queue_master] dcs_width dcs_height
place_one_macro $link0_queue $core_left $core_bottom MY
place_one_macro $link1_queue [snap_down [expr {$core_right - $dcs_width}] $site_width $core_left] $core_bottom R0

# Place the rectangle queue at the east end of the bank row, beside the register file: in the north-east corner, or,
# where a layout sets a gap, that far east of the bank row with its pins facing east, so that the east edge keeps its
# whole height for pins
lassign [master_size $rect_queue_master] rect_width rect_height
if {[info exists rect_queue_gap]} {
  set last_bank_east [expr {$row_left + 3 * $pair_pitch + $east_offset + $bank_width}]
  set rect_x [expr {$core_left + ceil(($last_bank_east + $rect_queue_gap - $core_left) / $site_width - 1e-6) * $site_width}]
  place_one_macro [lindex $rect_queues 0] $rect_x [snap_down [expr {$core_top - $rect_height}] $y_step 0.0] MY
} else {
  place_one_macro [lindex $rect_queues 0] [snap_down [expr {$core_right - $rect_width}] $site_width $core_left] \
    [snap_down [expr {$core_top - $rect_height}] $y_step 0.0] R0
}
