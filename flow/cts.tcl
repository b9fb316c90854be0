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

# Buffer the ports, so that no port meets logic directly
buffer_ports -buffer_cell $port_buffer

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

# Build the trees with bounded skew, on M5 wire values
clock_tree_synthesis -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each SRAM clock pin on the register tree through a buffer of its own, a sibling of the nearest leaf buffer, so
# that the banks and their registers are balanced
set leaves [register_leaf_nets core_clk]
set sram_count 0
puts "cts: core_clk has [llength $leaves] register leaf nets"
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [center_of [$pin getBBox]] pin_x pin_y
  set nearest ""
  foreach net $leaves {
    set leaf_buffer [[driver_of $net] getInst]
    lassign [center_of [$leaf_buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest == "" || $distance < $nearest_distance} {
      set nearest $leaf_buffer
      set nearest_distance $distance
    }
  }
  set name "clkbuf_sram_[incr sram_count]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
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
  puts [format "cts: %-44s by %-36s beside %s, %5.1f um away" [$sram getName] $name [$nearest getName] \
    [microns $nearest_distance]]
}
detailed_placement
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
  puts "cts: arrival at $name[pin_arrival $name]"
}
report_clock_slacks tree
report_cells tree

save_stage 4_1_tree
