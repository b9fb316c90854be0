# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

# Targets
set target_utilization 53.0
# A level laid out at another utilization names it in its make rules, never in the settings that the check judges
if {[info exists ::env(CHECK_TARGET_UTILIZATION)]} {
  set target_utilization $::env(CHECK_TARGET_UTILIZATION)
}
set utilization_tolerance 0.5
# A frozen outline holds the netlist's growth since the freeze, up to one and a half points over the target
set utilization_over $utilization_tolerance
if {[info exists frozen_rows]} {
  set utilization_over 1.5
}
set target_aspect 2.0
set allowed_orientations {R0 MY MX R180}
set target_chains 8
set bottom_signal_layer M2
set edges_of_ports {
  top {cmp_* core_clk core_rst_n}
  bottom {ppi0_* ppi1_* te0 te1 ppi_clk ppi_rst_n}
  right {csr_* fab_* reg_clk reg_rst_n}
  left {isp_* scan_* test_mode pt_rst_n}
}
set macro_counts [list $bank_master 8 $rect_queue_master 1 $dcs_queue_master 2]

set limits_file $::env(LIMITS_FILE)
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_signal_layer
regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer

read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

# Tell a spare cell of the grade by its name
proc is_spare {inst} {
  return [expr {[info exists ::spare_group_cells] && [string match $::spare_prefix* [$inst getName]]}]
}

# Tell a spare cell that an ECO has put to use
proc is_used {inst} {
  return [dict exists $::used_spares [$inst getName]]
}

# Read the used spares of an ECO, one line each with spare, master, function and distance in um
set used_spares [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) != ""} {
  set used_list $::env(SPARES_USED)
  if {[catch {open $used_list} channel]} {
    miss "cannot read the used spares of $used_list"
  } else {
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[string trim $line] == "" || [string index [string trim $line] 0] == "#"} {
        continue
      }
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        miss "$used_list:$number: cannot read '$line'"
        continue
      }
      lassign $fields name master_name function
      set inst [$block findInst $name]
      if {$inst == "NULL" || ![is_spare $inst] || [[$inst getMaster] getName] != $master_name
          || ![dict exists $spare_group_cells $master_name] || $master_name == $spare_tie_master} {
        miss "$used_list:$number: $name ($master_name) is not a spare gate or flop of the design"
        continue
      }
      if {[dict exists $used_spares $name]} {
        miss "$used_list:$number: $name is listed twice"
        continue
      }
      dict set used_spares $name $function
    }
    close $channel
    if {[dict size $used_spares] == 0} {
      miss "$used_list names no used spare"
    }
    puts "check: [dict size $used_spares] used spares from $used_list"
  }
}

# Apply a deliberate fault from a test case, to see the check fail on it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) != ""} {
  puts "check: applying the fault of $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Check the settings against the targets
if {abs(100.0 * $core_utilization - $target_utilization) > 1e-6} {
  miss "utilization setting [expr {100.0 * $core_utilization}]% is not the ${target_utilization}% of the plan"
}
if {$signal_layer_bottom != $bottom_signal_layer || $signal_layer_top != $top_signal_layer} {
  miss "signal layers $signal_layer_bottom to $signal_layer_top, not $bottom_signal_layer to $top_signal_layer"
}
if {$supply_layer_top != $top_supply_layer} {
  miss "top supply layer $supply_layer_top, not $top_supply_layer"
}
if {$scan_chain_count != $target_chains} {
  miss "$scan_chain_count scan chains set, not $target_chains"
}

# Check the routing layers stored in the design
set bottom_level [[$tech findLayer $bottom_signal_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[$block getMinRoutingLayer] != $bottom_level || [$block getMaxRoutingLayer] != $top_level} {
  miss "design routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $bottom_level to $top_level"
} else {
  pass "signals route on $bottom_signal_layer to $top_signal_layer"
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > 0.02 * $target_aspect} {
  miss [format "core %.3f x %.3f um is %.3f:1, not %.1f:1 east-west" $core_width $core_height $aspect $target_aspect]
} else {
  pass [format "core %.3f x %.3f um, %.3f:1 east-west" $core_width $core_height $aspect]
}

# Check the utilization: cells, taps and macros over the core
set placed_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock] && [$master getType] != "CORE_WELLTAP"} {
    incr cells
  }
}
set utilization [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage == "floorplan" && ($utilization - $target_utilization > $utilization_over ||
    $target_utilization - $utilization > $utilization_tolerance)} {
  miss [format "utilization %.2f%% at the floorplan, target %.1f%%" $utilization $target_utilization]
} else {
  pass [format "utilization %.2f%% with %d cells" $utilization $cells]
}

# Check the macros: count, orientation, inside the core, on the grids, apart
set row_site [[lindex [$block getRows] 0] getSite]
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_tracks getGridY] 0]
set m4_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $m4_origin}]
set macros {}
array set macro_count {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    incr macro_count([[$inst getMaster] getName])
  }
}
foreach {master count} $macro_counts {
  set found [expr {[info exists macro_count($master)] ? $macro_count($master) : 0}]
  if {$found != $count} {
    miss "$found instances of $master, not $count"
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
    miss "macro $name is turned to [$inst getOrient]"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
    incr macro_faults
  }
  if {$x % $grid || $y % $grid || ([$box xMin] - [$core xMin]) % $site_dbu || ([$box yMin] - [$core yMin]) % $row_dbu} {
    miss "macro $name is off the site and row grid"
    incr macro_faults
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_box
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[$layer getName] == "M4" && ($center - $m4_origin) % $m4_pitch} {
        miss "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
        incr macro_faults
        break
      }
    }
    if {$macro_faults} {
      break
    }
  }
  foreach other $macros {
    if {$other != $inst && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        miss "macros $name and [$other getName] overlap"
        incr macro_faults
      }
    }
  }
}
if {$macro_faults == 0} {
  pass "[llength $macros] macros inside the core, apart, on the grids, in $allowed_orientations"
}

# Check the bank row: along the north edge, pins of each pair facing each other
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] == $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set row_faults 0
foreach entry $banks orientation {MY R0 MY R0 MY R0 MY R0} {
  set inst [lindex $entry 1]
  if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 2 * $core_margin} {
    miss "bank [$inst getName] is not along the north edge"
    incr row_faults
  }
  if {[$inst getOrient] != $orientation} {
    miss "bank [$inst getName] is [$inst getOrient], so its pair does not face across the channel"
    incr row_faults
  }
}
if {$row_faults == 0} {
  pass "eight banks along the north edge in four facing pairs"
}

# Check the keep-outs: no row within the halo of a macro
set halo [expr {round($macro_halo * $units)}]
set keepout_faults 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr keepout_faults
    }
  }
}
if {$keepout_faults > 0} {
  miss "$keepout_faults rows reach into the $macro_halo um keep-out of a macro"
} else {
  pass "no row within $macro_halo um of a macro"
}

# Check every port is placed on its planned edge, link 0 in the west half and link 1 in the east half
set pin_faults 0
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set planned ""
  foreach {edge patterns} $edges_of_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name is not placed"
    incr pin_faults
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set actual ""
  if {[$box yMax] >= [$die yMax]} {
    set actual top
  } elseif {[$box yMin] <= [$die yMin]} {
    set actual bottom
  } elseif {[$box xMax] >= [$die xMax]} {
    set actual right
  } elseif {[$box xMin] <= [$die xMin]} {
    set actual left
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$planned == "" || $actual != $planned} {
    miss "port $name is on the $actual edge, planned [expr {$planned == "" ? "nowhere" : $planned}]"
    incr pin_faults
  } elseif {([string match ppi0_* $name] && $center > $die_center) || ([string match ppi1_* $name] && $center < $die_center)} {
    miss "port $name is in the wrong half of the south edge"
    incr pin_faults
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer < $bottom_level || $layer > $top_level} {
    miss "port $name is on a layer outside the signal layers"
    incr pin_faults
  }
}
if {$pin_faults == 0} {
  pass "[llength [$block getBTerms]] ports on their planned edges"
}

# Check each edge's pins keep the order of a released abstract, where the make rules name one
proc edge_order_of_lef {path} {
  set channel [open $path]
  set width ""
  set height ""
  set pin ""
  set supply 0
  set found {}
  while {[gets $channel line] >= 0} {
    if {$width == "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      set supply 0
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name == $pin} {
      set pin ""
    } elseif {$pin != "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      set supply 1
    } elseif {$pin != "" && !$supply && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend found [list $pin [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
      set pin ""
    }
  }
  close $channel
  if {$width == "" || [llength $found] == 0} {
    return {}
  }
  set edges [dict create left {} right {} bottom {} top {}]
  foreach entry $found {
    lassign $entry name x y
    if {$x < 0.5} {
      dict lappend edges left [list $name $y]
    } elseif {$x > $width - 0.5} {
      dict lappend edges right [list $name $y]
    } elseif {$y < 0.5} {
      dict lappend edges bottom [list $name $x]
    } elseif {$y > $height - 0.5} {
      dict lappend edges top [list $name $x]
    } else {
      return {}
    }
  }
  set orders [dict create]
  dict for {edge entries} $edges {
    dict set orders $edge [lmap entry [lsort -real -index 1 $entries] {lindex $entry 0}]
  }
  return $orders
}

if {[info exists ::env(CHECK_PIN_ORDER_LEF)]} {
  set released_orders [edge_order_of_lef $::env(CHECK_PIN_ORDER_LEF)]
  if {$released_orders == {}} {
    miss "cannot read the pins of $::env(CHECK_PIN_ORDER_LEF), or one lies on no edge"
  } else {
    set edges [dict create left {} right {} bottom {} top {}]
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        dict lappend edges left [list [$bterm getName] $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        dict lappend edges right [list [$bterm getName] $y]
      } elseif {[$box yMin] <= [$die yMin]} {
        dict lappend edges bottom [list [$bterm getName] $x]
      } elseif {[$box yMax] >= [$die yMax]} {
        dict lappend edges top [list [$bterm getName] $x]
      } else {
        dict lappend edges none [list [$bterm getName] $x]
      }
    }
    set order_faults 0
    if {[dict exists $edges none]} {
      miss "[llength [dict get $edges none]] pins on no edge, such as [lindex [dict get $edges none] 0 0]"
      incr order_faults
    }
    foreach edge {left right bottom top} {
      set now [lmap entry [lsort -integer -index 1 [dict get $edges $edge]] {lindex $entry 0}]
      set then [dict get $released_orders $edge]
      if {$now != $then} {
        set first 0
        while {[lindex $now $first] == [lindex $then $first]} {
          incr first
        }
        miss "the $edge edge's [llength $now] pins leave the order of $::env(CHECK_PIN_ORDER_LEF) ([llength $then] pins) at place $first: [lindex $now $first] for [lindex $then $first]"
        incr order_faults
      }
    }
    if {$order_faults == 0} {
      pass "every edge's pins in the order of [file tail $::env(CHECK_PIN_ORDER_LEF)]"
    }
  }
}

# Check the supply pins are all joined to VDD and VSS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getName] != [expr {$type == "POWER" ? "VDD" : "VSS"}]} {
        incr open_supplies
      }
    }
  }
}
if {$open_supplies > 0} {
  miss "$open_supplies supply pins are not on VDD or VSS"
} else {
  pass "every supply pin on VDD or VSS"
}

proc driver_term {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Name the clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
  for {set hops 0} {$hops < 64 && $net != "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_term $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Name the clocks and TE pins whose data reach a net through logic
proc data_sources {net} {
  global data_sources_of scan_async_inputs
  if {$net == "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists data_sources_of($key)]} {
    return $data_sources_of($key)
  }
  set data_sources_of($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $scan_async_inputs [$bterm getName]] >= 0} {
      lappend sources [$bterm getName]
    }
  }
  set driver [driver_term $net]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      foreach pin {CLK clk} {
        if {[$inst findITerm $pin] != "NULL"} {
          lappend sources [clock_port [[$inst findITerm $pin] getNet]]
        }
      }
    } else {
      foreach iterm [signal_inputs $inst] {
        lappend sources {*}[data_sources [$iterm getNet]]
      }
    }
  }
  set data_sources_of($key) [lsort -unique $sources]
  return $data_sources_of($key)
}

# Find the scan inputs and scan outputs that a net reaches through repeaters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match $::scan_out_port* [$bterm getName]]} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SI"} {
        lappend sinks $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Check the scan chains: complete, one domain each, not ending on a crossing
if {$stage != "floorplan"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && (![is_spare $inst] || [is_used $inst])} {
      incr scan_flops
    }
  }
  set chained 0
  set chain_faults 0
  array set on_chain {}
  for {set index 0} {$index < $target_chains} {incr index} {
    set port "$scan_in_port\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      miss "scan chain $index has no input"
      incr chain_faults
      continue
    }
    set sinks [scan_sinks [$bterm getNet]]
    set domains {}
    set length 0
    set last NULL
    set complete 0
    while {1} {
      if {[llength $sinks] != 1} {
        miss "scan chain $index forks or stops after $length flops, at [expr {$last == "NULL" ? $port : [$last getName]}] with [llength $sinks] next"
        incr chain_faults
        break
      }
      set sink [lindex $sinks 0]
      if {$sink == "$scan_out_port\[$index\]"} {
        set complete 1
        break
      }
      if {[string match scan_out* $sink] || [info exists on_chain([$sink getName])]} {
        miss "scan chain $index runs into $sink"
        incr chain_faults
        break
      }
      set on_chain([$sink getName]) $index
      lappend domains [clock_port [[$sink findITerm CLK] getNet]]
      incr length
      set last $sink
      set sinks [scan_sinks [[$sink findITerm QN] getNet]]
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
      miss "scan chain $index crosses the clock domains $domains"
      incr chain_faults
    }
    if {$complete && $last != "NULL"} {
      set own [clock_port [[$last findITerm CLK] getNet]]
      foreach source [data_sources [[$last findITerm D] getNet]] {
        if {$source != $own} {
          miss "scan chain $index ends on [$last getName], which captures from $source"
          incr chain_faults
          break
        }
      }
    }
    incr chained $length
    puts [format "check: scan chain %d, %s, %d flops" $index [join $domains] $length]
  }
  if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops are on the chains"
    incr chain_faults
  }

  # Check every used spare flop is stitched into the chain that the chain list gives it
  if {[dict size $used_spares] > 0} {
    set chain_list [file join [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : ""}] scan_chains.txt]
    array set listed_chain {}
    if {[catch {open $chain_list} channel]} {
      miss "cannot read the chain list $chain_list"
      incr chain_faults
    } else {
      set number 0
      set listed_index ""
      while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^chain (\d+) \S+ \d+$} $line -> listed_index]} {
          continue
        }
        if {$listed_index != "" && [regexp {^  (\S+)$} $line -> name]} {
          set listed_chain([string map {\\ {}} $name]) $listed_index
        } elseif {[string trim $line] != ""} {
          miss "$chain_list:$number: cannot read '$line'"
          incr chain_faults
          break
        }
      }
      close $channel
    }
    set used_flops 0
    foreach name [dict keys $used_spares] {
      if {[[[$block findInst $name] getMaster] getName] != $spare_flop_master} {
        continue
      }
      incr used_flops
      set stitched [expr {[info exists on_chain($name)] ? $on_chain($name) : ""}]
      set listed [expr {[info exists listed_chain($name)] ? $listed_chain($name) : ""}]
      if {$stitched == "" || $listed == "" || $stitched != $listed} {
        miss "used spare flop $name is stitched into chain [expr {$stitched == "" ? "none" : $stitched}], listed on chain [expr {$listed == "" ? "none" : $listed}]"
        incr chain_faults
      }
    }
    puts "check: $used_flops used spare flops, checked against the chain list"
  }
  if {$chain_faults == 0} {
    pass "$target_chains scan chains hold all $scan_flops scan flops, each in one domain"
  }

  # Check the scan enable reaches every scan flop through a buffer tree
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set direct 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr direct
    }
  }
  if {$direct > $scan_enable_fanout} {
    miss "scan enable drives $direct pins without a buffer tree"
  } else {
    pass "scan enable buffered, $direct loads on its port"
  }
}

# Check the spare cells: their count by region, none in the bank row's band, every unused input tied and no unused
# flop on a chain
if {[info exists spare_group_cells] && $stage in {floorplan stitched}} {
  puts "check: spare cells come with detailed placement, none at $stage"
} elseif {[info exists spare_group_cells]} {
  set halo [expr {round($macro_halo * $units)}]
  set bank_row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] != $bank_master} {
      continue
    }
    set box [$inst getBBox]
    if {$bank_row == {}} {
      set bank_row [list [$box xMin] [$box yMin] [$box xMax]]
    }
    lassign $bank_row west bottom east
    set bank_row [list [expr {min($west, [$box xMin])}] [expr {min($bottom, [$box yMin])}] [expr {max($east, [$box xMax])}]]
  }
  if {$bank_row == {}} {
    miss "no $bank_master to hold the spare cells away from"
    set bank_row [list [$core xMax] [$core yMax] [$core xMax]]
  }
  lassign $bank_row west bottom east
  set band_west [expr {$west - $halo}]
  set band_east [expr {$east + $halo}]
  set band_bottom [expr {$bottom - $halo - round($spare_band_depth * $units)}]
  set south_top [expr {[$core yMin] + round($south_band_height * $units)}]

  set spares 0
  set flops 0
  set used 0
  set in_band {}
  set chained {}
  set untied {}
  set undriven {}
  set unclocked {}
  set loose {}
  array set region_count {}
  array set used_region_count {}
  set type_count [dict create]
  set used_type_count [dict create]
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    incr spares
    set master_name [[$inst getMaster] getName]
    dict incr type_count $master_name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y < $south_top ? "south" : $y < $band_bottom ? "middle" : "north"}]
    set column [expr {$x < $band_west ? "west" : $x < $band_east ? "middle" : "east"}]
    incr region_count($band,$column)
    if {[is_used $inst]} {
      incr used
      dict incr used_type_count $master_name
      incr used_region_count($band,$column)
    }
    if {[$box xMax] > $band_west && [$box xMin] < $band_east && [$box yMax] > $band_bottom} {
      lappend in_band [$inst getName]
    }
    if {$master_name == $spare_tie_master} {
      if {![$inst isDoNotTouch]} {
        lappend loose [$inst getName]
      }
      continue
    }
    if {$master_name == $spare_flop_master} {
      incr flops
      if {[info exists on_chain([$inst getName])] && ![is_used $inst]} {
        lappend chained [$inst getName]
      }
      if {[clock_port [[$inst findITerm CLK] getNet]] != $spare_clock_port} {
        lappend unclocked [$inst getName]
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }

    # Check the inputs of a used spare are driven, in place of the tie
    if {[is_used $inst]} {
      foreach iterm [signal_inputs $inst] {
        set net [$iterm getNet]
        if {$net == "NULL" || ([driver_term $net] == "NULL" && [clock_port $net] == "")} {
          lappend undriven [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
      continue
    }
    foreach iterm [signal_inputs $inst] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net == "NULL" ? "NULL" : [driver_term $net]}]
      if {$driver == "NULL" || [[[$driver getInst] getMaster] getName] != $spare_tie_master} {
        lappend untied [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }

  puts [format "check: spare cells %8s %8s %8s" west middle east]
  foreach band {north middle south} {
    set counts {}
    foreach column {west middle east} {
      lappend counts [expr {[info exists region_count($band,$column)] ? $region_count($band,$column) : 0}]
    }
    puts [format "check:   %-6s band %8d %8d %8d" $band {*}$counts]
  }
  if {[dict size $used_spares] > 0} {
    puts [format "check: used spares %8s %8s %8s" west middle east]
    foreach band {north middle south} {
      set counts {}
      foreach column {west middle east} {
        lappend counts [expr {[info exists used_region_count($band,$column)] ? $used_region_count($band,$column) : 0}]
      }
      puts [format "check:   %-6s band %8d %8d %8d" $band {*}$counts]
    }
  }
  set types {}
  dict for {master_name count} $type_count {
    if {[dict size $used_spares] > 0} {
      set in_use [expr {[dict exists $used_type_count $master_name] ? [dict get $used_type_count $master_name] : 0}]
      lappend types "$count $master_name ($in_use used, [expr {$count - $in_use}] unused)"
    } else {
      lappend types "$count $master_name"
    }
  }
  puts "check: spare cells by type: [join $types {, }]"

  set expected [expr {$spare_group_count * $spare_group_size}]
  set spare_faults 0
  if {abs($spares - $expected) > $spare_count_tolerance * $expected} {
    miss "$spares spare cells, not about $expected"
    incr spare_faults
  }
  if {[llength $in_band] > 0} {
    miss "[llength $in_band] spare cells in the bank row or the band below it, such as [lindex $in_band 0]"
    incr spare_faults
  }
  if {[llength $chained] > 0} {
    miss "[llength $chained] spare flops on a scan chain, such as [lindex $chained 0]"
    incr spare_faults
  }
  if {[llength $unclocked] > 0} {
    miss "[llength $unclocked] spare flops not clocked from $spare_clock_port, such as [lindex $unclocked 0]"
    incr spare_faults
  }
  if {[llength $untied] > 0} {
    miss "[llength $untied] spare inputs not tied low, such as [lindex $untied 0]"
    incr spare_faults
  }
  if {[llength $undriven] > 0} {
    miss "[llength $undriven] inputs of used spares with no driver, such as [lindex $undriven 0]"
    incr spare_faults
  }
  if {[llength $loose] > 0} {
    miss "[llength $loose] spare gates or ties without dont_touch, such as [lindex $loose 0]"
    incr spare_faults
  }

  # Check every spare's name has the form that an ECO's mapping takes spares by: group row, group column, kind, number
  set misnamed {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![regexp "^${spare_prefix}\\d+_\\d+_(\[a-z0-9\]+_\\d+|tie)\$" [$inst getName]]} {
      lappend misnamed [$inst getName]
    }
  }
  if {[llength $misnamed] > 0} {
    miss "[llength $misnamed] spare cells named out of the mapping's form, such as [lindex $misnamed 0]"
    incr spare_faults
  }

  # Check the groups stand at least twice as dense over the unit that the settings name as they do elsewhere, by open
  # area on a 1 um lattice outside the macros' halos and the bank row's band. Legalization may move a group by a few
  # microns across the box's edge, so 1.8 times passes.
  if {[info exists spare_dense_patterns]} {
    set xs {}
    set ys {}
    set macro_boxes {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
          [expr {[$box yMax] + $halo}]]
        continue
      }
      foreach pattern $spare_dense_patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
    }
    if {[llength $xs] < 20} {
      miss "[llength $xs] cells match $spare_dense_patterns, too few to find the dense box by"
      incr spare_faults
    } else {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set low [expr {[llength $xs] / 20}]
      set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
      set step_x [expr {[$core dx] / max(1, round([um [$core dx]] / $spare_pitch)) / 2}]
      set step_y [expr {[$core dy] / max(1, round([um [$core dy]] / $spare_pitch)) / 2}]
      set dense_box [list [expr {[lindex $xs $low] - $step_x}] [expr {[lindex $ys $low] - $step_y}] \
        [expr {[lindex $xs $high] + $step_x}] [expr {[lindex $ys $high] + $step_y}]]
      lassign $dense_box dense_x0 dense_y0 dense_x1 dense_y1
      set keepouts [concat $macro_boxes [list [list $band_west $band_bottom $band_east [$core yMax]]]]
      set dense_area 0
      set other_area 0
      set lattice $units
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
          if {$open && $x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1} {
            incr dense_area
          } elseif {$open} {
            incr other_area
          }
        }
      }
      set dense_groups 0
      set other_groups 0
      foreach inst [$block getInsts] {
        if {[is_spare $inst] && [[$inst getMaster] getName] == $spare_tie_master} {
          lassign [$inst getLocation] x y
          if {$x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1} {
            incr dense_groups
          } else {
            incr other_groups
          }
        }
      }
      set ratio [expr {$dense_area == 0 || $other_groups == 0 ? 0.0 :
        (double($dense_groups) / $dense_area) / (double($other_groups) / $other_area)}]
      set text [format "%d spare groups in %d um2 open over %s, %d in %d um2 elsewhere, %.2f times as dense" \
        $dense_groups $dense_area $spare_dense_patterns $other_groups $other_area $ratio]
      if {$ratio < 1.8} {
        miss $text
        incr spare_faults
      } else {
        pass $text
      }
    }
  }

  if {$spare_faults == 0 && [dict size $used_spares] > 0} {
    pass "$spares spare cells of about $expected with $used in use, none in the bank row's band, $flops flops on $spare_clock_port, the unused on no chain"
  } elseif {$spare_faults == 0} {
    pass "$spares spare cells of about $expected, none in the bank row's band, $flops flops on $spare_clock_port and on no chain"
  }
}

if {$misses > 0} {
  puts "check: $misses misses at $stage"
  exit 1
}
puts "check: all pass at $stage"
exit 0
