# Power grid and bumps

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_2_pins

# Connect the supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, stacked M5 to M7 straps, and M8 and M9 for power alone
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.0 -offset 2.0
# A layout may add M5 straps at a finer pitch than the core grid's over the x-range of each of the bank row's pin
# channels, whose short rows hold the bus registers and the repeaters of the bank outputs. Like every core strap they
# run the core's whole height, so they cross the band below the row too.
if {[info exists channel_m5_pitch]} {
  set banks {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] == $bank_master} {
      set box [$inst getBBox]
      lappend banks [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  set banks [lsort -real -index 0 $banks]
  set core_left [microns [[[design_block] getCoreArea] xMin]]
  for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
    set west [expr {[lindex $banks [expr {2 * $pair}] 1] + $macro_halo}]
    set east [expr {[lindex $banks [expr {2 * $pair + 1}] 0] - $macro_halo}]
    set count [expr {int(floor(($east - $west) / $channel_m5_pitch))}]
    if {$count < 1} {
      error [format "power grid: the channel from %.3f to %.3f um is narrower than the M5 pitch" $west $east]
    }
    set offset [expr {$west - $core_left + ($east - $west - ($count - 1) * $channel_m5_pitch) / 2.0 - $channel_m5_pitch / 4.0}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $channel_m5_pitch -offset $offset -number_of_straps $count
    puts [format "power grid: %d M5 straps of each rail over the channel from %.3f to %.3f um" $count $west $east]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cover the bank row with dense straps, because its eight banks draw most of the current in a small area
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
# A layout whose signals need more of M6 over the banks than release 1.0's may set a coarser M6 pitch there
if {![info exists bank_m6_pitch]} {
  set bank_m6_pitch 2.7
}
add_pdn_stripe -grid banks -layer M6 -width 0.288 -pitch $bank_m6_pitch -offset 0.675
add_pdn_stripe -grid banks -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Cross the supply pins of the queue memories with M5 straps
define_pdn_grid -name queues -macro -cells [list $rect_queue_master $dcs_queue_master] -voltage_domains CORE \
  -halo 0.5 -grid_over_boundary
add_pdn_stripe -grid queues -layer M5 -width 0.12 -pitch 2.16 -offset 0.54
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen

# Check that every supply shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}
puts "power grid: VDD and VSS connected"

# Lay the bumps on a checkerboard over the die, so that each bump's four neighbours are of the other rail
set block [design_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
# A layout may set the first column, so that the columns fall over its bank row, as long as every pad stays on the die
if {[info exists bump_first_x]} {
  set first_x $bump_first_x
  if {$first_x < $bump_size / 2.0 || $first_x + ($columns - 1) * $bump_pitch + $bump_size / 2.0 > $die_width} {
    error [format "bumps: %d columns from %.3f um leave the die of %.3f um" $columns $first_x $die_width]
  }
}
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$first_x + $column * $bump_pitch}] [expr {$first_y + $row * $bump_pitch}]]
  }
}
puts [format "bumps: %d by %d at %.1f um, first at %.3f %.3f" $columns $bump_rows $bump_pitch $first_x $first_y]

# Put feed points every 2 um along each M9 strap of the bump's net under its pad
set feed_step 2.0
array set feeds {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net center_x center_y
  set pad_left [expr {$center_x - $bump_size / 2.0}]
  set pad_right [expr {$center_x + $bump_size / 2.0}]
  set pad_bottom [expr {$center_y - $bump_size / 2.0}]
  set pad_top [expr {$center_y + $bump_size / 2.0}]
  set count 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $supply_layer_top} {
        continue
      }
      set strap_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set bottom [expr {max($pad_bottom, [microns [$box yMin]])}]
      set top [expr {min($pad_top, [microns [$box yMax]])}]
      if {$strap_x < $pad_left || $strap_x > $pad_right || $bottom >= $top} {
        continue
      }
      for {set y [expr {$bottom + $feed_step / 2.0}]} {$y < $top} {set y [expr {$y + $feed_step}]} {
        lappend feeds($net) [format {["%s", %.3f, %.3f]} $supply_layer_top $strap_x $y]
        incr count
      }
    }
  }
  if {$count == 0} {
    error [format "bumps: no %s strap under the pad at %.3f %.3f" $net $center_x $center_y]
  }
}

# Write the feed points as power sources for sign-off, and the bump list
set channel [open $layout_dir/$design_name.bumps.toml w]
puts $channel "# Power bumps of $design_name, written by flow/pdn.tcl: [format %.0f $bump_size] um pads on M9, [format %.0f $bump_pitch] um checkerboard"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \["
  puts $channel "  [join $feeds($net) ",\n  "],"
  puts $channel "\]"
}
close $channel
set channel [open $layout_dir/$design_name.bumps.csv w]
puts $channel "net,x_um,y_um,size_um"
foreach bump $bumps {
  puts $channel [format "%s,%.3f,%.3f,%.1f" {*}$bump $bump_size]
}
close $channel
puts "bumps: [llength $bumps] bumps, [llength $feeds(VDD)] VDD and [llength $feeds(VSS)] VSS feed points"

save_stage 2_floorplan 1
