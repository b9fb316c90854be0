# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_corner_stage 3_place
read_constraints
set_dont_use $dont_use_cells
set block [design_block]

proc is_repeater_master {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the nets of a clock's tree that drive register clock pins directly, walking down from its port through repeaters only
proc register_leaf_nets {port_name} {
  set leaves {}
  set frontier [list [[[design_block] findBTerm $port_name] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[is_repeater_master $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match SDFH* [$master getName]]} {
          incr registers
        }
      }
      if {$registers > 0 && [driver_of $net] != "NULL"} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Print the clock arrival at a pin, early and late, at each corner
proc pin_arrival {pin_name} {
  set text ""
  foreach corner {slow fast} {
    with_output_to_variable report {report_arrival -scene $corner -digits 1 $pin_name}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      append text [format "  %s %6.1f to %6.1f" $corner $early $late]
    }
  }
  return $text
}

# Buffer the ports, so that no port meets logic directly, and only the outputs where detailed placement buffered the
# inputs
if {[info exists buffer_inputs_first] && $buffer_inputs_first} {
  buffer_ports -outputs -buffer_cell $port_buffer
} else {
  buffer_ports -buffer_cell $port_buffer
}

# Take the SRAM clock pins off core_clk, so that the tree is built for the registers alone
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net == "NULL" || [[lindex [$net getBTerms] 0] getName] != "core_clk"} {
    error "cts: [$inst getName] is not clocked from core_clk"
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk"

# Build the trees with bounded skew, on M5 wire values. A layout may name the root buffer, whose input is the
# clock pin's load.
set root_options {}
if {[info exists clock_root_buffer]} {
  set root_options [list -root_buf $clock_root_buffer]
}
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$root_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the register mean arrival at the fast corner, once the tree is there
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk fast]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "cts: core_clk register mean %.1f ps at fast, SRAM clock target %.1f ps" $register_mean $sram_target]

# Late arrival of a rising edge at a pin at the fast corner
proc fast_arrival {pin_name} {
  if {[catch {with_output_to_variable report {report_arrival -scene fast -digits 1 $pin_name}} message]} {
    error "cts: no arrival at $pin_name: $message"
  }
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "cts: no clock arrival at $pin_name"
  }
  return $late
}

# Clock the SRAMs from a branch of their own off the tree's root, a buffer at the middle of their clock pins that
# drives one buffer beside each pin. An SRAM clocked ahead of its registers needs no hold buffers at its inputs, and
# its write paths have the setup to spare. The branch is kept short of the register leaves on purpose.
set root_net [[[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst] findITerm Y]
set root_net [$root_net getNet]
set root_location [center_of [[[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst] getBBox]]
set sum_x 0
set sum_y 0
foreach pin $sram_pins {
  lassign [center_of [$pin getBBox]] pin_x pin_y
  incr sum_x $pin_x
  incr sum_y $pin_y
}
set branch_x [expr {round([lindex $root_location 0] + $sram_branch_reach * ($sum_x / [llength $sram_pins] - [lindex $root_location 0]))}]
set branch_y [expr {round([lindex $root_location 1] + $sram_branch_reach * ($sum_y / [llength $sram_pins] - [lindex $root_location 1]))}]
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_master] clkbuf_sram_branch]
set branch_net [odb::dbNet_create $block clknet_sram_branch]
$branch_net setSigType CLOCK
[$branch_buffer findITerm A] connect $root_net
[$branch_buffer findITerm Y] connect $branch_net
$branch_buffer setLocation $branch_x $branch_y
$branch_buffer setPlacementStatus PLACED
puts [format "cts: SRAM branch on %s at %.1f %.1f um" [$root_net getName] [microns $branch_x] [microns $branch_y]]

set sram_count 0
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [center_of [$pin getBBox]] pin_x pin_y
  set name "clkbuf_sram_[incr sram_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer_master] $name]
  set net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Put the buffer just outside the halo, level with the pin, on the side that the pin faces
  set box [$sram getBBox]
  set outside [dbu [expr {$macro_halo + 0.5}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $outside - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $outside}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}

# Find the pass-through band: the fewest rows that hold nine in ten of the pass-through cells. A layout that holds
# the pass-through in a pin channel has no such band, and its settings leave the pattern empty.
if {$pass_band_pattern == ""} {
  puts "cts: no pass-through band, no clock buffer moved"
} else {
  set band_rows {}
  foreach inst [$block getInsts] {
    if {[string match $pass_band_pattern [$inst getName]]} {
      lappend band_rows [lindex [$inst getLocation] 1]
    }
  }
  set band_rows [lsort -integer $band_rows]
  set band_count [llength $band_rows]
  if {$band_count == 0} {
    error "cts: no cells match $pass_band_pattern"
  }
  set band_span [expr {int(ceil(0.9 * $band_count)) - 1}]
  set band_low [lindex $band_rows 0]
  set band_high [lindex $band_rows $band_span]
  for {set first 0} {$first + $band_span < $band_count} {incr first} {
    set low [lindex $band_rows $first]
    set high [lindex $band_rows [expr {$first + $band_span}]]
    if {$high - $low < $band_high - $band_low} {
      set band_low $low
      set band_high $high
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band_high [expr {$band_high + $row_height}]

  # List the clock buffers that stand in the band
  proc band_clock_buffers {low high} {
    set found {}
    foreach inst [[design_block] getInsts] {
      set output [$inst findITerm Y]
      if {$output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[is_repeater_master [$inst getMaster]] && $y + [[$inst getMaster] getHeight] > $low && $y < $high} {
        lappend found $inst
      }
    }
    return $found
  }

  # Move the clock buffers out of the band to the rows below it, because the bus and the read ports there carry the
  # virus current and need the tracks, and the bank row's halo lies just above it. They keep a few rows clear of the
  # band, since the pass-through cells shift by a row in later legalization, and a buffer that legalization puts back
  # goes one row further down in the next round.
  set moved [llength [band_clock_buffers $band_low $band_high]]
  for {set round 1} {$round <= 4} {incr round} {
    set inside [band_clock_buffers $band_low $band_high]
    if {[llength $inside] == 0} {
      break
    }
    foreach inst $inside {
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$band_low - ($round + $band_clearance_rows) * $row_height}]
    }
    detailed_placement
  }
  puts [format "cts: pass-through band from %.2f to %.2f um, %d clock buffers moved out of it, %d left in it" \
    [microns $band_low] [microns $band_high] $moved [llength [band_clock_buffers $band_low $band_high]]]
}
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Report the tree
report_clock_latency
report_clock_skew
foreach pin $sram_pins {
  set name "[[$pin getInst] getName]/clk"
  puts [format "cts: arrival at %s%s, %+.1f ps from the target at fast" $name [pin_arrival $name] \
    [expr {[fast_arrival $name] - $sram_target}]]
}
report_clock_slacks tree
report_cells tree

save_stage 4_1_tree
