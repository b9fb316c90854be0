# Scan chain stitching by location

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_gpl

set block [design_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [llength [input_terms $inst]] == 1}]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  global clock_root_of
  if {$net == "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists clock_root_of($key)]} {
    return $clock_root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root == "" && $driver != "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set root [clock_root [[lindex [input_terms $inst] 0] getNet]]
    }
  }
  set clock_root_of($key) $root
  return $root
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Collect the domains and asynchronous inputs that reach a net through logic
proc cone_sources {net} {
  global cone_sources_of scan_async_inputs
  if {$net == "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists cone_sources_of($key)]} {
    return $cone_sources_of($key)
  }
  set cone_sources_of($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT" && [lsearch -exact $scan_async_inputs [$bterm getName]] >= 0} {
      lappend sources async
    }
  }
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      set pin [clock_pin $inst]
      if {$pin != "NULL"} {
        lappend sources [clock_root [$pin getNet]]
      }
    } else {
      foreach iterm [input_terms $inst] {
        lappend sources {*}[cone_sources [$iterm getNet]]
      }
    }
  }
  set sources [lsort -unique $sources]
  set cone_sources_of($key) $sources
  return $sources
}

# Follow a flop's output through gates of one load each to the one flop that it feeds, if there is one
proc single_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hops 0} {$hops < 8 && $net != "NULL"} {incr hops} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[string match SDFH* [[$next getMaster] getName]]} {
      return [expr {[[$sink getMTerm] getName] == "D" ? $next : "NULL"}]
    }
    if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
      return NULL
    }
    set net NULL
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the scan flops, their domains and the crossing ends
set scan_flops {}
array set members {}
array set domain_of {}
array set crossing {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain == ""} {
    error "scan: no clock port found for $name"
  }
  lappend scan_flops $inst
  set domain_of($name) $domain
  lappend members($domain) $inst
  foreach source [cone_sources [[$inst findITerm D] getNet]] {
    if {$source != $domain} {
      set crossing($name) 1
    }
  }
}
puts "scan: [llength $scan_flops] scan flops, [array size crossing] of them capture from another domain or a TE pin"

# Glue each synchronizer's first stage to the flop that it feeds, so that it never ends a chain
array set glued_before {}
array set glued {}
foreach name [array names crossing] {
  set successor [single_successor [$block findInst $name]]
  if {$successor != "NULL" && $domain_of([$successor getName]) == $domain_of($name)} {
    lappend glued_before([$successor getName]) [$block findInst $name]
    set glued($name) 1
  }
}
puts "scan: [array size glued] first stages kept right ahead of their second stages"

proc unit_of {inst} {
  global glued_before
  set unit {}
  if {[info exists glued_before([$inst getName])]} {
    foreach first $glued_before([$inst getName]) {
      lappend unit {*}[unit_of $first]
    }
  }
  lappend unit $inst
  return $unit
}

# Share the chains among the domains by flop count, one at least for each
set domains [lsort [array names members]]
if {[llength $domains] > $scan_chain_count} {
  error "scan: [llength $domains] clock domains for $scan_chain_count chains"
}
array set chains_of {}
foreach domain $domains {
  set chains_of($domain) 1
}
for {set spare [expr {$scan_chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  foreach domain $domains {
    set length [expr {double([llength $members($domain)]) / $chains_of($domain)}]
    if {$longest == "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains_of($longest)
}

# Order each domain in horizontal bands, one a chain, each run as lanes from west to east and back
set lane_height 4.0
set chains {}
foreach domain $domains {
  set units {}
  foreach inst $members($domain) {
    if {![info exists glued([$inst getName])]} {
      set unit [unit_of $inst]
      lappend units [list {*}[location [lindex $unit end]] $unit]
    }
  }
  set units [lsort -real -index 1 $units]
  set count $chains_of($domain)
  set total [llength $members($domain)]
  set taken 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set band {}
    set band_size 0
    set target [expr {round(double($total) * ($chain + 1) / $count)}]
    while {[llength $units] > 0 && ($taken + $band_size < $target || $chain == $count - 1)} {
      set unit [lindex $units 0]
      set units [lrange $units 1 end]
      lappend band $unit
      incr band_size [llength [lindex $unit 2]]
    }
    incr taken $band_size
    set bottom [lindex $band 0 1]
    set top [lindex $band end 1]
    set lanes [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $lane_height)))}]
    set step [expr {max(1e-3, ($top - $bottom) / $lanes)}]
    set ordered {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_units {}
      foreach unit $band {
        set index [expr {min($lanes - 1, int(([lindex $unit 1] - $bottom) / $step))}]
        if {$index == $lane} {
          lappend lane_units $unit
        }
      }
      # Keep the flops behind one clock gate together in the lane, ordered by where the group stands, because a
      # shift path from one gated branch of the tree to another meets the skew between them and needs hold buffers
      array unset group_x
      array unset group_size
      foreach unit $lane_units {
        set group [[[[lindex $unit 2 end] findITerm CLK] getNet] getName]
        if {![info exists group_x($group)]} {
          set group_x($group) 0.0
          set group_size($group) 0
        }
        set group_x($group) [expr {$group_x($group) + [lindex $unit 0]}]
        incr group_size($group)
      }
      set keyed {}
      foreach unit $lane_units {
        set group [[[[lindex $unit 2 end] findITerm CLK] getNet] getName]
        lappend keyed [list [expr {$group_x($group) / $group_size($group)}] $group [lindex $unit 0] $unit]
      }
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      # Sort by place, then by group, then by the group's place, since lsort keeps the order of equal keys
      set keyed [lsort -real $direction -index 2 $keyed]
      set keyed [lsort -index 1 $keyed]
      set keyed [lsort -real $direction -index 0 $keyed]
      foreach item $keyed {
        lappend ordered [lindex $item 3]
      }
    }
    # Keep a crossing end from being last, moving its unit to the front
    for {set turn 0} {$turn < [llength $ordered]} {incr turn} {
      set last [lindex $ordered end 2 end]
      if {![info exists crossing([$last getName])]} {
        break
      }
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    set flops {}
    foreach unit $ordered {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains [list $domain [location [lindex $flops 0]] $flops]
  }
}

# Match the chains to the scan ports by height, both in ascending order
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm "$scan_in_port\[$index\]"]
  set box [$bterm getBBox]
  lappend ports [list $index [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set ports [lsort -real -index 1 $ports]
set chains [lsort -real -index {1 1} $chains]

proc net_of_port {name} {
  set bterm [[design_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [design_block] $name]
    $bterm connect $net
  }
  return $net
}

# Take a tie off a port and remove the buffers and tie cells that drove nothing else
proc release_output_port {name} {
  set bterm [[design_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set inputs [input_terms $inst]
      if {[is_buffer $inst] || [llength $inputs] == 0} {
        if {[llength $inputs] == 1} {
          set net [[lindex $inputs 0] getNet]
        }
        odb::dbInst_destroy $inst
      }
    }
  }
}

# Wire each chain from its scan input through SI and QN to its scan output
set listing [open $layout_dir/scan_chains.txt w]
foreach port $ports chain $chains {
  set index [lindex $port 0]
  lassign $chain domain start flops
  set previous [net_of_port "$scan_in_port\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  release_output_port "$scan_out_port\[$index\]"
  [$block findBTerm "$scan_out_port\[$index\]"] connect $previous
  puts [format "scan: chain %d on %-8s %5d flops" $index $domain [llength $flops]]
  puts $listing "chain $index $domain [llength $flops]"
  foreach inst $flops {
    puts $listing "  [$inst getName]"
  }
}
close $listing

# Take down the buffers and inverters that placement put on the scan enable, keeping their loads
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      set parity [expr {$inverted ^ [string match *INV* [[$inst getMaster] getName]]}]
      lappend loads {*}[enable_loads $output $parity]
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
    } elseif {$inverted} {
      error "scan: [[$iterm getInst] getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_groups {items most} {
  if {[llength $items] <= $most} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $most] \
    [split_groups [lrange $sorted $half end] $most]]
}

set enable_net [net_of_port $scan_enable_port]
set loads [enable_loads $enable_net 0]
foreach iterm $loads {
  $iterm disconnect
}
puts "scan: scan enable has [llength $loads] loads"

# Build the scan enable tree by location, at most the set fanout on each buffer, up to one root buffer
set buffer_master [$db findMaster $scan_enable_buffer]
set items {}
foreach iterm $loads {
  lappend items [list {*}[location [$iterm getInst]] $iterm]
}
set level 0
while {1} {
  incr level
  set groups [split_groups $items $scan_enable_fanout]
  set next {}
  set number 0
  foreach group $groups {
    set x [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
    # Name the buffer apart from its net, since a written netlist cannot hold both under one name
    set name "scan_enable_${level}_$number"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr number
  }
  puts "scan: scan enable level $level, $number buffers"
  set items $next
  if {[llength $items] == 1} {
    break
  }
}
[lindex $items 0 2] connect $enable_net
global_connect

# Check the constraints in full now that every scan input is driven
read_constraints
check_constraints scan_stitch

estimate_parasitics -placement
report_tns
report_wns

save_stage 3_stitch 1
write_verilog $layout_dir/3_stitch.v
