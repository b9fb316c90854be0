# Pin placement on a new outline in a released abstract's order: each edge keeps its pins and their order along it,
# and each group of pins is spread evenly over a stretch of the new edge that the macros leave free

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_1_floorplan
set block [design_block]
set tech [[ord::get_db] getTech]

# Read the released abstract's size and each signal pin's shape
set channel [open $pin_source_lef]
set shapes [dict create]
set pin ""
set layer ""
set source_size {}
while {[gets $channel line] >= 0} {
  if {$source_size == {} && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set source_size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name == $pin} {
    set pin ""
  } elseif {$pin != "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    dict unset shapes $pin
    set pin ""
  } elseif {$pin != "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$pin != "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
  }
}
close $channel
if {$source_size == {}} {
  error "pins: no SIZE in $pin_source_lef"
}
lassign $source_size source_width source_height
puts [format "pins: %d pins read from %s, %.3f x %.3f um" [dict size $shapes] $pin_source_lef $source_width $source_height]

# Check that the abstract and the netlist have the same ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
foreach name $ports {
  if {![dict exists $shapes $name]} {
    error "pins: $name has no pin in $pin_source_lef"
  }
}
dict for {name boxes} $shapes {
  if {$name ni $ports} {
    error "pins: $name of $pin_source_lef is no port of the netlist"
  }
}

# Find each released pin's edge, its place along the edge and its shape: width along the edge, depth into the die
set tolerance 0.5
set released [dict create left {} right {} bottom {} top {}]
foreach name $ports {
  set boxes [dict get $shapes $name]
  if {[llength $boxes] != 1} {
    error "pins: $name has [llength $boxes] shapes in $pin_source_lef, where one is expected"
  }
  lassign [lindex $boxes 0] layer_name x0 y0 x1 y1
  if {$x0 < $tolerance} {
    dict lappend released left [list $name [expr {($y0 + $y1) / 2.0}] $layer_name [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
  } elseif {$x1 > $source_width - $tolerance} {
    dict lappend released right [list $name [expr {($y0 + $y1) / 2.0}] $layer_name [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
  } elseif {$y0 < $tolerance} {
    dict lappend released bottom [list $name [expr {($x0 + $x1) / 2.0}] $layer_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } elseif {$y1 > $source_height - $tolerance} {
    dict lappend released top [list $name [expr {($x0 + $x1) / 2.0}] $layer_name [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  } else {
    error "pins: $name of $pin_source_lef lies on no edge"
  }
}
foreach edge {left right bottom top} {
  dict set released $edge [lsort -real -index 1 [dict get $released $edge]]
  puts [format "pins: %d on the %s edge of the released abstract" [llength [dict get $released $edge]] $edge]
}

proc macro_box {master_name} {
  set boxes {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

# The new die, and the macro edges that bound the stretches
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set pin_pitch [expr {$pin_min_tracks * [microns [[$tech findLayer $pin_layer_horizontal] getPitch]]}]
set banks [macro_box $bank_master]
set dcs_west [lindex [macro_box $dcs_queue_master] 0]
set rect_queue [lindex [macro_box $rect_queue_master] 0]
set dcs_top [expr {[lindex $dcs_west 3] + $macro_halo}]
set row_center [expr {([lindex $banks 0 0] + [lindex $banks end 2]) / 2.0}]
set link_center [expr {$die_width / 4.0}]

# The stretches of each edge, in the order of the released pins along it: {patterns begin end}. They follow the
# released pin stage: the composer stream over the two middle pin channels with the core clock and reset between them
# where the row's middle banks stand back to back, the links at a quarter of the south edge from either end with TE
# and the byte clock between them, the pass-through bus just above the DCS queues at one and a half pin pitches a
# pin, the test pins over it on the west edge and the register port over it on the east edge.
set bus_span [expr {1.5 * $pin_pitch * [llength [get_ports {isp_*}]]}]
set channel_1 [list [lindex $banks 2 2] [lindex $banks 3 0]]
set channel_2 [list [lindex $banks 4 2] [lindex $banks 5 0]]
set lower_half {}
set upper_half {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend lower_half "cmp_data\\\[$bit\\\]"
  lappend upper_half "cmp_data\\\[[expr {$bit + 64}]\\\]"
}
set register_top [expr {$die_height - 4.0}]
# A rectangle queue in the north-east corner ends the register port's stretch below it
if {[lindex $rect_queue 2] > [microns [[$block getCoreArea] xMax]] - $tolerance} {
  set register_top [expr {[lindex $rect_queue 1] - $macro_halo}]
}
set stretches [dict create \
  top [list \
    [list [concat $lower_half {cmp_link cmp_valid}] {*}$channel_1] \
    [list {core_clk} [expr {$row_center - 1.0}] [expr {$row_center + 1.0}]] \
    [list {core_rst_n} [expr {$row_center + 1.0}] [expr {$row_center + 4.0}]] \
    [list [concat $upper_half {cmp_last cmp_ready*}] {*}$channel_2]] \
  bottom [list \
    [list {ppi0_*} [expr {$link_center - $link_pin_span / 2.0}] [expr {$link_center + $link_pin_span / 2.0}]] \
    [list {te0} [expr {$die_width / 2.0 - 8.0}] [expr {$die_width / 2.0 - 4.0}]] \
    [list {ppi_clk} [expr {$die_width / 2.0 - 1.0}] [expr {$die_width / 2.0 + 1.0}]] \
    [list {ppi_rst_n} [expr {$die_width / 2.0 + 1.0}] [expr {$die_width / 2.0 + 4.0}]] \
    [list {te1} [expr {$die_width / 2.0 + 4.0}] [expr {$die_width / 2.0 + 8.0}]] \
    [list {ppi1_*} [expr {$die_width - $link_center - $link_pin_span / 2.0}] \
      [expr {$die_width - $link_center + $link_pin_span / 2.0}]]] \
  left [list \
    [list {isp_*} $dcs_top [expr {$dcs_top + $bus_span}]] \
    [list {scan_* test_mode pt_rst_n} [expr {$dcs_top + $bus_span + 2.0}] [expr {$die_height - 4.0}]]] \
  right [list \
    [list {fab_*} $dcs_top [expr {$dcs_top + $bus_span}]] \
    [list {csr_* reg_clk reg_rst_n} [expr {$dcs_top + $bus_span + 2.0}] $register_top]]]

# The track positions of a pin layer across the edge's direction
proc track_positions {layer_name along} {
  set grid [[design_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$grid == "NULL"} {
    error "pins: no tracks on $layer_name"
  }
  set positions {}
  foreach value [expr {$along == "y" ? [$grid getGridY] : [$grid getGridX]}] {
    lappend positions [microns $value]
  }
  return [lsort -real -unique $positions]
}

# Place each stretch's pins in the released order, spread evenly and put on the nearest free track at least the
# minimum number of tracks after the one before
set placed 0
foreach edge {left right bottom top} {
  set pins [dict get $released $edge]
  set index 0
  set last_track -1000
  foreach stretch [dict get $stretches $edge] {
    lassign $stretch patterns begin end
    set members {}
    foreach port [get_ports $patterns] {
      lappend members [get_full_name $port]
    }
    set count [llength $members]
    if {$count == 0} {
      error "pins: no port matches $patterns"
    }
    # The stretch's ports must be the next pins of the edge in the released order
    set next [lrange $pins $index [expr {$index + $count - 1}]]
    foreach entry $next {
      if {[lindex $entry 0] ni $members} {
        error "pins: [lindex $entry 0] comes next on the $edge edge of the released abstract, but is not in $patterns"
      }
    }
    incr index $count
    set layer_name [lindex $next 0 2]
    foreach entry $next {
      if {[lindex $entry 2] != $layer_name} {
        error "pins: [lindex $entry 0] is on [lindex $entry 2], where its stretch of $patterns is on $layer_name"
      }
    }
    set along [expr {$edge in {left right} ? "y" : "x"}]
    set tracks [track_positions $layer_name $along]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set step [expr {($end - $begin) / $count}]
    if {$step < $pin_min_tracks * $pitch - 1e-6} {
      error [format "pins: %d pins of %s need %.3f um on the %s edge and have %.3f" $count $patterns \
        [expr {$count * $pin_min_tracks * $pitch}] $edge [expr {$end - $begin}]]
    }
    set position $begin
    foreach entry $next {
      lassign $entry name - layer_name width depth
      set target [expr {$position + $step / 2.0}]
      set position [expr {$position + $step}]
      set track [expr {round(($target - [lindex $tracks 0]) / $pitch)}]
      if {$track < $last_track + $pin_min_tracks} {
        set track [expr {$last_track + $pin_min_tracks}]
      }
      set last_track $track
      set center [expr {[lindex $tracks 0] + $track * $pitch}]
      if {$center < $begin - $pitch || $center > $end + $pitch} {
        error [format "pins: %s at %.3f falls out of its stretch %.3f to %.3f on the %s edge" $name $center $begin $end $edge]
      }
      set half [expr {$width / 2.0}]
      switch $edge {
        left {set box [list 0.0 [expr {$center - $half}] $depth [expr {$center + $half}]]}
        right {set box [list [expr {$die_width - $depth}] [expr {$center - $half}] $die_width [expr {$center + $half}]]}
        bottom {set box [list [expr {$center - $half}] 0.0 [expr {$center + $half}] $depth]}
        top {set box [list [expr {$center - $half}] [expr {$die_height - $depth}] [expr {$center + $half}] $die_height]}
      }
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}[lmap value $box {dbu $value}]
      $bpin setPlacementStatus PLACED
      incr placed
    }
    puts [format "pins: %4d on %-6s %8.3f to %8.3f  %s" $count $edge $begin $end \
      [expr {[llength $patterns] > 3 ? "[lrange $patterns 0 1] and [expr {[llength $patterns] - 2}] more" : $patterns}]]
  }
  if {$index != [llength $pins]} {
    error "pins: [expr {[llength $pins] - $index}] pins of the $edge edge are in no stretch, from [lindex $pins $index 0]"
  }
}

# Check the result against the released order, edge by edge
foreach edge {left right bottom top} {
  set now {}
  foreach entry [dict get $released $edge] {
    set box [lindex [[lindex [[$block findBTerm [lindex $entry 0]] getBPins] 0] getBoxes] 0]
    set center [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    lappend now [list [lindex $entry 0] $center]
  }
  set order [lmap entry [lsort -integer -index 1 $now] {lindex $entry 0}]
  if {$order != [lmap entry [dict get $released $edge] {lindex $entry 0}]} {
    error "pins: the $edge edge's order differs from the released abstract's"
  }
  set centers [lsort -integer -unique [lmap entry $now {lindex $entry 1}]]
  if {[llength $centers] != [llength $now]} {
    error "pins: two pins of the $edge edge share a place"
  }
}
puts "pins: $placed pins placed in the order of $pin_source_lef"

save_stage 2_2_pins
