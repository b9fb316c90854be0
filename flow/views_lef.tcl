# Abstract LEF of the block

source $::env(FLOW_DIR)/views_setup.tcl
use_view_reports lef
read_db $final_db

set block [design_block]
set tech [[ord::get_db] getTech]
set signal_top_level [[$tech findLayer $signal_layer_top] getRoutingLevel]
set supply_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > $signal_top_level && $level <= [[$tech findLayer $supply_layer_top] getRoutingLevel]} {
    lappend supply_layers [$layer getName]
  }
}

proc lef_number {dbu} {
  return [regsub {\.?0+$} [format %.4f [microns $dbu]] {}]
}

# Read a LEF into pins ({name {layer rects}}), obstruction layers and size
proc read_abstract {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set uses {}
  set obstructions {}
  set size {}
  set pin ""
  set layer ""
  set in_obs 0
  foreach line [split $text \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin {}
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set uses $pin $use
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$in_obs} {
        dict set obstructions $layer 1
      }
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]
      dict lappend pins $pin [list $layer {*}$box]
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
  }
  return [dict create pins $pins uses $uses obstructions [dict keys $obstructions] size $size]
}

# Hold a written abstract to the database: outline, every signal pin in place, supplies on the top layers, nothing
# obstructed above the signal layers
proc check_abstract {file} {
  set abstract [read_abstract $file]
  set block [design_block]
  set tech [[ord::get_db] getTech]
  set faults {}
  set die [$block getDieArea]
  set size [lmap value [dict get $abstract size] { expr {round($value * 1000)} }]
  if {$size ne [list [$die dx] [$die dy]]} {
    lappend faults "size [dict get $abstract size] is not the die's [microns [$die dx]] by [microns [$die dy]]"
  }
  set pins [dict get $abstract pins]
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $name]} {
      lappend faults "pin $name is missing"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni [dict get $pins $name]} {
          lappend faults "pin $name lacks its $layer shape at [lrange $shape 1 end]"
        }
        if {[$box xMin] == [$die xMin]} {
          set side west
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
        } elseif {[$box yMax] == [$die yMax]} {
          set side north
        } else {
          lappend faults "pin $name stands off the edge"
          continue
        }
        dict incr sides "$side $layer"
      }
    }
  }
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $net] || ![dict exists $abstract uses $net] || [dict get $abstract uses $net] ne $use} {
      lappend faults "no $use pin $net"
      continue
    }
    foreach layer $::supply_layers {
      if {[llength [lsearch -all -index 0 [dict get $pins $net] $layer]] == 0} {
        lappend faults "pin $net has no $layer shape"
      }
    }
  }
  foreach layer [dict get $abstract obstructions] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $::signal_top_level} {
      lappend faults "obstruction on $layer, above $::signal_layer_top"
    }
  }
  if {[llength $faults] > 0} {
    puts [join [lmap fault $faults { string cat "MISS " $fault }] \n]
    error "views: $file fails its check with [llength $faults] faults"
  }
  dict for {place count} $sides {
    puts [format "views: %-12s %4d signal pins" $place $count]
  }
  puts "views: $file has every signal pin, supplies on [join $::supply_layers { and }], obstructions up to $::signal_layer_top"
}

# Write the abstract, closing each layer but for 2 um along the edge, where the top's wires reach the pins
set lef_file $views_dir/$design_name.lef
set raw_file $lef_file.raw
# A layout may set how far the writer grows shapes to merge them, where the default grows a pin's own wiring at the
# edge into the spacing of its neighbours
set bloat [expr {[info exists views_bloat_factor] ? [list -bloat_factor $views_bloat_factor] : {}}]
write_abstract_lef -edge_detail 2.0 {*}$bloat $raw_file

# Collect the supply straps of the top layers from the special wires
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
        dict lappend straps "$net [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Give each supply pin its straps on the layers that the writer left out, and drop obstructions above the signal layers.
# The grid makes pins on the top layer alone, so the writer puts the layer below into the obstructions.
set abstract [read_abstract $raw_file]
set channel [open $raw_file]
set lines [split [read $channel] \n]
close $channel
set output {}
set pin ""
set in_obs 0
set skip_layer 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin in {VDD VSS} && ![info exists supplied($pin)] && [regexp {^\s*END\s*$} $line]} {
    set supplied($pin) 1
    foreach layer $supply_layers {
      if {[llength [lsearch -all -index 0 [dict get $abstract pins $pin] $layer]] > 0} {
        continue
      }
      if {![dict exists $straps "$pin $layer"]} {
        error "views: $pin has no $layer straps in the database"
      }
      set boxes [lsort -integer -index 1 [lsort -integer -index 0 [dict get $straps "$pin $layer"]]]
      lappend output "      LAYER $layer ;"
      foreach box $boxes {
        lappend output "        RECT  [join [lmap value $box { lef_number $value }] { }] ;"
      }
      puts "views: added [llength $boxes] $layer straps to pin $pin from the special wires"
    }
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip_layer [expr {[[$tech findLayer $layer] getRoutingLevel] > $signal_top_level}]
    if {$skip_layer} {
      puts "views: dropped the $layer obstruction"
    }
  }
  if {!$skip_layer} {
    lappend output $line
  }
}
set channel [open $raw_file w]
puts -nonewline $channel [join $output \n]
close $channel

stamp_view $raw_file $lef_file "# Generated by make views (flow/views_lef.tcl) from the final layout"
check_abstract $lef_file
