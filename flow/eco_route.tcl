# Metal-only ECO routing

source $::env(FLOW_DIR)/setup.tcl
set start [clock milliseconds]

# Read the patched layout. The session starts from the DEF, because the router crashes on a routed .odb of this
# design.
read_physical_libraries
read_def $::env(ECO_ROUTE_DEF)
set block [design_block]

# Read the nets to route, by their names in the DEF or unescaped
set channel [open $::env(ECO_ROUTE_NETS)]
set listed [dict create]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name == "" || [string match #* $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net == "NULL"} {
    error "eco route: net $name of $::env(ECO_ROUTE_NETS) is not in $::env(ECO_ROUTE_DEF)"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco route: net $name is a supply net"
  }
  dict set listed [$net getName] $net
}
close $channel
if {[dict size $listed] == 0} {
  error "eco route: $::env(ECO_ROUTE_NETS) lists no nets"
}
puts "eco route: [dict size $listed] nets to route from $::env(ECO_ROUTE_NETS)"

# Take off the wiring that a listed net still has
dict for {name net} $listed {
  if {[$net getSigType] == "CLOCK"} {
    puts "eco route: $name is a clock net and gets new wiring"
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    puts "eco route: old wiring of $name taken off"
  }
}

# List a net's special wiring
proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Hold every other signal net by copying each shape of its wiring into a special wire and making the net special.
# The router moves regular wires out of its way even when they are FIXED or dont_touch, but leaves special wiring
# in place.
set held [dict create]
set held_shapes 0
set held_unrouted 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $listed $name]} {
    continue
  }
  if {[$net isSpecial]} {
    error "eco route: signal net $name is special in $::env(ECO_ROUTE_DEF)"
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr held_unrouted
    }
  } else {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held $name [swire_shapes $net]
}
puts "eco route: [dict size $held] nets held as special wiring, $held_shapes shapes"
# Stop on a held net without wiring, since the router would take its place as free
if {$held_unrouted > 0} {
  error "eco route: $held_unrouted held nets of two or more pins have no wiring in $::env(ECO_ROUTE_DEF)"
}

# Route the listed nets on the flow's layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt

# Cure antennas with metal alone, since a metal-only ECO adds no cells
set drc_report $report_dir/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top -droute_time_limit $route_time_limit -no_timing -bridge_antennas -verbose 1

# Count the markers that the router left
if {![file exists $drc_report]} {
  error "eco route: the router wrote no report to $drc_report"
}
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set markers [regexp -all -line {^violation type} $drc_text]
puts "eco route: $markers markers left by the router"

# Name the held nets with wires on a marker's layer within two tracks of it, for the first markers. Adding them to
# the list lets the router move those wires, where the listed nets alone find no way into their pins.
set tech [[ord::get_db] getTech]
set boxes {}
foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
  {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $drc_text] {
  set reach [expr {2 * [[$tech findLayer $layer] getPitch]}]
  lappend boxes [list $layer [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] \
    [expr {[dbu $y1] + $reach}]]
}
set boxes [lrange $boxes 0 19]
set neighbours {}
if {[llength $boxes] > 0} {
  dict for {name shapes} $held {
    set near 0
    foreach item $shapes {
      if {[llength $item] != 5} {
        continue
      }
      lassign $item layer x0 y0 x1 y1
      foreach box $boxes {
        lassign $box box_layer bx0 by0 bx1 by1
        if {$layer == $box_layer && $x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} {
          set near 1
        }
      }
      if {$near} {
        lappend neighbours $name
        break
      }
    }
  }
}
if {[llength $neighbours] > 0} {
  puts "eco route: held nets beside the markers: [join $neighbours { }]"
}

# Count the listed nets that have pins to join and no wiring
set unrouted {}
dict for {name net} $listed {
  if {[$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "eco route: [llength $unrouted] listed nets unrouted [lrange $unrouted 0 19]"

set wiring_faults [check_wiring]
puts "eco route: $wiring_faults wiring faults"

# Check that the held nets kept their wiring and that no other net was routed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $held $name]} {
    if {![$net isSpecial] || [$net getWire] != "NULL" || [swire_shapes $net] != [dict get $held $name]} {
      lappend changed $name
    }
  } elseif {![dict exists $listed $name] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed $name
  }
}
puts "eco route: [llength $changed] held nets changed by the router [lrange $changed 0 19]"
puts [format "eco route: %.1f s from the start" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Write the scratch layout, or keep it aside when the route is not clean
set out $::env(ECO_ROUTE_OUT)
if {$markers > 0 || [llength $unrouted] > 0 || $wiring_faults > 0 || [llength $changed] > 0} {
  write_def [file rootname $out].failed.def
  error "eco route: $markers markers, [llength $unrouted] unrouted nets, $wiring_faults wiring faults and\
    [llength $changed] changed held nets (see [file rootname $out].failed.def)"
}
write_def $out
puts "eco route: wrote $out"
