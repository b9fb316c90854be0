# Functional change on spare cells

source $::env(FLOW_DIR)/setup.tcl
read_libraries
read_db $::env(ECO_START_DB)
source $::platform_dir/setRC.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set eco_found_taps [dict create]
source $::env(ECO_TAPS)
source $::env(ECO_GATES)

set block [design_block]
set prefix $::env(ECO_PREFIX)
set start_nets [snapshot_nets]

proc find_inst {name} {
  set inst [[design_block] findInst $name]
  if {$inst == "NULL"} {
    error "eco map: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# List the nets that carry one value through buffers and inverters, each with its polarity and its driver's place
proc value_nets {root polarity} {
  set found {}
  set queue [list [list $root $polarity]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set place {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set place [inst_centre [$iterm getInst]]
      }
    }
    lappend found [list $net $level $place]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set kind [$master getName]
      if {[string match $::spare_prefix* [[$iterm getInst] getName]]} {
        continue
      }
      if {![regexp {^(BUF|INV|HB)} $kind]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] != "NULL"} {
          set next [expr {[string match INV* $kind] ? 1 - $level : $level}]
          lappend queue [list [$other getNet] $next]
        }
      }
    }
  }
  return $found
}

# Spare cells by type, free until mapped
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}\\d+_\\d+_(\[a-z0-9\]+)_\\d+\$" [$inst getName] -> kind]} {
    continue
  }
  dict lappend free_spares $kind $inst
}

# Spare types that can serve each gate, with the gate's pin on each spare pin. A complex gate serves as a NAND2 or
# NOR2 with two pins joined or one left on its tie, which adds to the few two-input gates of each group. Such a form
# counts 2 um farther, so that a plain gate at the same reach is taken first.
set spare_forms {
  NAND2 {{nand2 {A A B B}} {oai21 {A1 A A2 A B B}} {aoi21 {A1 A A2 B}}}
  NOR2  {{nor2 {A A B B}} {aoi21 {A1 A A2 A B B}}}
  INV   {{inv {A A}}}
  AOI21 {{aoi21 {A1 A1 A2 A2 B B}}}
  OAI21 {{oai21 {A1 A1 A2 A2 B B}}}
  BUF   {{buf {A A}}}
  SDFH  {{sdfh {}}}
}

# Take the nearest free spare that can serve a type, and give it with its pin map
proc take_spare {type anchor} {
  set best {}
  set best_cost 1e30
  set native 1
  foreach form [dict get $::spare_forms $type] {
    lassign $form kind pins
    if {![dict exists $::free_spares $kind]} {
      continue
    }
    foreach inst [dict get $::free_spares $kind] {
      set distance [distance_um $anchor [inst_centre $inst]]
      set cost [expr {$native ? $distance : $distance + 2.0}]
      if {$cost < $best_cost} {
        set best [list $inst $distance $kind $pins]
        set best_cost $cost
      }
    }
    set native 0
  }
  if {$best == {}} {
    error "eco map: no free spare left for a $type"
  }
  lassign $best inst distance kind pins
  set remaining {}
  foreach other [dict get $::free_spares $kind] {
    if {$other != $inst} {
      lappend remaining $other
    }
  }
  dict set ::free_spares $kind $remaining
  return $best
}

# Move a spare's pin from its tie net onto a signal net
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco map: [$inst getName] has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

# Resolve the taps: each value with the nets that carry it in either polarity
set signals [dict create]
set signal_places [dict create]
set tap_nets [dict create]
dict for {name tap} $eco_taps {
  lassign $tap kind object pin
  switch $kind {
    register {
      set inst [find_inst $object]
      set net [[$inst findITerm QN] getNet]
      dict set tap_nets $name [value_nets $net 1]
    }
    pin {
      set net [[[find_inst $object] findITerm $pin] getNet]
      dict set tap_nets $name [value_nets $net 0]
    }
    function {
      if {![dict exists $eco_found_taps $object]} {
        error "eco map: no existing net carries the function $object"
      }
      set nets {}
      foreach entry [dict get $eco_found_taps $object] {
        lassign $entry net_name polarity
        set net [$block findNet $net_name]
        if {$net == "NULL"} {
          error "eco map: no net $net_name for the function $object"
        }
        lappend nets {*}[value_nets $net $polarity]
      }
      dict set tap_nets $name $nets
    }
    reset {
      set root {}
      foreach load [[[[find_inst $object] findITerm QN] getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set root [$output getNet]
          }
        }
      }
      if {$root == {}} {
        error "eco map: no reset gate after $object"
      }
      dict set tap_nets $name [value_nets $root 0]
    }
  }
  puts "eco map: tap $name, [llength [dict get $tap_nets $name]] nets"
}

# Give a signal's net for a cell at a place: a new net, or the nearest existing net of the tap in the right polarity
set added_inverters {}
proc signal_net {signal place} {
  if {[dict exists $::signals $signal]} {
    return [dict get $::signals $signal]
  }
  set polarity [string match *_n $signal]
  set name [expr {$polarity ? [string range $signal 0 end-2] : $signal}]
  if {![dict exists $::tap_nets $name]} {
    error "eco map: signal $signal is used before it is made"
  }
  set best {}
  set best_distance 1e30
  foreach entry [dict get $::tap_nets $name] {
    lassign $entry net level driver
    if {$level != $polarity || $driver == {}} {
      continue
    }
    set distance [distance_um $place $driver]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best != {}} {
    return $best
  }

  # Invert the value on a spare where no net carries the wanted polarity
  set source [signal_net [expr {$polarity ? $name : "${name}_n"}] $place]
  set driver_place $place
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_place [inst_centre [$iterm getInst]]
    }
  }
  lassign [take_spare INV $driver_place] inst distance
  set net [odb::dbNet_create [design_block] ${::prefix}_$signal]
  attach $inst A $source
  [$inst findITerm Y] connect $net
  dict set ::signals $signal $net
  dict set ::signal_places $signal [inst_centre $inst]
  lappend ::added_inverters [list $signal $inst $distance]
  lappend ::used_spares [list $inst $signal $distance]
  return $net
}

# Place of a signal's driver, for the anchor of the cells it feeds
proc signal_place {signal} {
  if {[dict exists $::signal_places $signal]} {
    return [dict get $::signal_places $signal]
  }
  set name [expr {[string match *_n $signal] ? [string range $signal 0 end-2] : $signal}]
  set entry [lindex [dict get $::tap_nets $name] 0]
  return [lindex $entry 2]
}

proc mean_place {places} {
  set x 0
  set y 0
  foreach place $places {
    lassign $place px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $places]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set used_spares {}
set complex_forms {}

# Take the nets that drove the changed register inputs
set sink_places [dict create]
foreach {old_signal instance pin new_signal} $eco_sinks {
  set inst [find_inst $instance]
  dict set signals $old_signal [[$inst findITerm $pin] getNet]
  dict set signal_places $old_signal [inst_centre $inst]
  dict lappend sink_places $new_signal [inst_centre $inst]
}

# Map the registers onto spare flops near the cells they serve
set flop_inputs {}
foreach {signal register input anchors} $eco_flops {
  set places {}
  foreach name $anchors {
    lappend places [inst_centre [find_inst $name]]
  }
  set anchor [mean_place $places]
  lassign [take_spare SDFH $anchor] inst distance
  set net [odb::dbNet_create $block ${prefix}_${signal}_n]
  [$inst findITerm QN] connect $net
  dict set signals ${signal}_n $net
  dict set signal_places ${signal}_n [inst_centre $inst]
  lappend flop_inputs [list $inst $input]
  lappend used_spares [list $inst $register $distance]
  puts [format "eco map: %-16s %-24s %6.1f um from its anchor" $signal [$inst getName] $distance]
}

# Find a place for each gate between the cells that it joins, fixed registers and sinks at the ends. A tap that a
# buffer tree spreads over the core, such as the reset, pulls no gate, since its nearest branch is taken later.
set gate_place [dict create]
set gate_links [dict create]
foreach {signal type pins} $eco_gates {
  dict set gate_links $signal {}
}
proc fixed_place {signal} {
  set name [expr {[string match *_n $signal] ? [string range $signal 0 end-2] : $signal}]
  if {[dict exists $::tap_nets $name] && [llength [dict get $::tap_nets $name]] > 8} {
    return {}
  }
  return [signal_place $signal]
}
foreach {signal type pins} $eco_gates {
  foreach {pin input} $pins {
    if {[dict exists $gate_links $input]} {
      dict lappend gate_links $signal [list gate $input]
      dict lappend gate_links $input [list gate $signal]
    } else {
      set place [fixed_place $input]
      if {$place != {}} {
        dict lappend gate_links $signal [list fixed $place]
      }
    }
  }
  if {[dict exists $sink_places $signal]} {
    foreach place [dict get $sink_places $signal] {
      dict lappend gate_links $signal [list fixed $place]
    }
  }
}
foreach item $flop_inputs {
  lassign $item inst input
  dict lappend gate_links $input [list fixed [inst_centre $inst]]
}
dict for {signal links} $gate_links {
  set places {}
  foreach link $links {
    if {[lindex $link 0] == "fixed"} {
      lappend places [lindex $link 1]
    }
  }
  if {$places == {}} {
    set places [list [inst_centre [find_inst [lindex [lindex $eco_flops 3] 0]]]]
  }
  dict set gate_place $signal [mean_place $places]
}
for {set round 0} {$round < 40} {incr round} {
  dict for {signal links} $gate_links {
    set places {}
    foreach link $links {
      lassign $link kind value
      lappend places [expr {$kind == "fixed" ? $value : [dict get $gate_place $value]}]
    }
    if {$places != {}} {
      dict set gate_place $signal [mean_place $places]
    }
  }
}

# Take each gate's spare from that place: first the gates that the table names to go first, on paths into the
# registers, then the rest in the table's order
set chosen [dict create]
foreach pass {first rest} {
  foreach {signal type pins} $eco_gates {
    set first 0
    foreach pattern $eco_first {
      if {[string match $pattern $signal]} {
        set first 1
      }
    }
    if {$first == ($pass == "first")} {
      dict set chosen $signal [take_spare $type [dict get $gate_place $signal]]
    }
  }
}

# Improve the choice by moves and swaps between spares that can serve both gates, while they shorten the wires. Each
# net counts by its bounding box: a gate's output with its loads, and each tap with the gate that reads it.
set gate_type [dict create]
set gate_nets [dict create]
set nets {}
foreach {signal type pins} $eco_gates {
  dict set gate_type $signal $type
}
proc net_ends {net} {
  set ends {}
  foreach end $net {
    lassign $end kind value
    lappend ends [expr {$kind == "gate" ? [inst_centre [lindex [dict get $::chosen $value] 0]] : $value}]
  }
  return $ends
}
proc net_length {net} {
  set xs {}
  set ys {}
  foreach place [net_ends $net] {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}
set loads [dict create]
foreach {signal type pins} $eco_gates {
  foreach {pin input} $pins {
    if {[dict exists $gate_type $input]} {
      dict lappend loads $input [list gate $signal]
    } else {
      set place [fixed_place $input]
      if {$place != {}} {
        lappend nets [list [list fixed $place] [list gate $signal]]
      }
    }
  }
}
foreach {signal type pins} $eco_gates {
  set net [list [list gate $signal]]
  if {[dict exists $loads $signal]} {
    lappend net {*}[dict get $loads $signal]
  }
  if {[dict exists $sink_places $signal]} {
    foreach place [dict get $sink_places $signal] {
      lappend net [list fixed $place]
    }
  }
  foreach item $flop_inputs {
    if {[lindex $item 1] == $signal} {
      lappend net [list fixed [inst_centre [lindex $item 0]]]
    }
  }
  lappend nets $net
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach end [lindex $nets $index] {
    if {[lindex $end 0] == "gate"} {
      dict lappend gate_nets [lindex $end 1] $index
    }
  }
}
proc gates_length {gates} {
  set indices {}
  foreach gate $gates {
    lappend indices {*}[dict get $::gate_nets $gate]
  }
  set length 0
  foreach index [lsort -unique -integer $indices] {
    incr length [net_length [lindex $::nets $index]]
  }
  return $length
}
proc form_of {type kind} {
  foreach form [dict get $::spare_forms $type] {
    if {[lindex $form 0] == $kind} {
      return [lindex $form 1]
    }
  }
  return {}
}
set start_length 0
foreach net $nets {
  incr start_length [net_length $net]
}
set moves 0
for {set round 0} {$round < 8} {incr round} {
  set improved 0
  foreach {signal type pins} $eco_gates {
    lassign [dict get $chosen $signal] inst distance kind pin_map
    foreach form [dict get $spare_forms $type] {
      set other_kind [lindex $form 0]
      set candidates {}
      if {[dict exists $free_spares $other_kind]} {
        foreach spare [dict get $free_spares $other_kind] {
          lappend candidates [list $spare {}]
        }
      }
      dict for {other choice} $chosen {
        if {$other != $signal && [lindex $choice 2] == $other_kind && [form_of [dict get $gate_type $other] $kind] != {}} {
          lappend candidates [list [lindex $choice 0] $other]
        }
      }
      foreach candidate $candidates {
        lassign $candidate spare other
        lassign [dict get $chosen $signal] inst distance kind pin_map
        if {[distance_um [inst_centre $spare] [inst_centre $inst]] > 80} {
          continue
        }
        set gates [expr {$other == {} ? [list $signal] : [list $signal $other]}]
        set before [gates_length $gates]
        set saved $chosen
        dict set chosen $signal [list $spare 0 $other_kind [lindex $form 1]]
        if {$other != {}} {
          dict set chosen $other [list $inst 0 $kind [form_of [dict get $gate_type $other] $kind]]
        }
        if {[gates_length $gates] < $before} {
          incr moves
          set improved 1
          if {$other == {}} {
            set remaining {}
            foreach spare_inst [dict get $free_spares $other_kind] {
              if {$spare_inst != $spare} {
                lappend remaining $spare_inst
              }
            }
            dict set free_spares $other_kind $remaining
            dict lappend free_spares $kind $inst
          }
        } else {
          set chosen $saved
        }
      }
    }
  }
  if {!$improved} {
    break
  }
}
set end_length 0
foreach net $nets {
  incr end_length [net_length $net]
}
puts [format "eco map: %d moves and swaps shortened the wires from %.0f to %.0f um" $moves [microns $start_length] \
  [microns $end_length]]
foreach signal [dict keys $chosen] {
  lassign [dict get $chosen $signal] inst distance kind pin_map
  dict set chosen $signal [list $inst [distance_um [dict get $gate_place $signal] [inst_centre $inst]] $kind $pin_map]
}

# Connect each gate
foreach {signal type pins} $eco_gates {
  lassign [dict get $chosen $signal] inst distance kind pin_map
  foreach {spare_pin pin} $pin_map {
    set input [dict get $pins $pin]
    if {[dict exists $gate_links $input] && ![dict exists $signals $input]} {
      error "eco map: $signal reads $input before it is mapped"
    }
    attach $inst $spare_pin [signal_net $input [inst_centre $inst]]
  }
  set net [odb::dbNet_create $block ${prefix}_$signal]
  [$inst findITerm Y] connect $net
  dict set signals $signal $net
  dict set signal_places $signal [inst_centre $inst]
  lappend used_spares [list $inst $signal $distance]
  puts [format "eco map: %-22s %-6s %-24s %6.1f um from its place" $signal $type [$inst getName] $distance]
  if {$kind != [string tolower $type]} {
    lappend ::complex_forms [list $signal $type [$inst getName]]
  }
}

# Drive the registers' inputs
foreach item $flop_inputs {
  lassign $item inst input
  attach $inst D [dict get $signals $input]
}
foreach {old_signal instance pin new_signal} $eco_sinks {
  set iterm [[find_inst $instance] findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $signals $new_signal]
}

# Read the scan chains
set chains {}
set channel [open $::env(ECO_START_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
    set chain [lindex $chains end]
    lset chains end 2 [concat [lindex $chain 2] [list [string map {\\ {}} $flop]]]
  } elseif {[string trim $line] != ""} {
    close $channel
    error "eco map: cannot read '$line' in the chain list"
  }
}
close $channel

# Stitch each used flop ahead of the nearest flop of a core_clk chain, through that flop's scan input and enable.
# Only chains within one flop of the shortest take a flop, so that the chains stay balanced.
set stitched {}
foreach item $flop_inputs {
  set spare [lindex $item 0]
  set place [inst_centre $spare]
  set shortest 1e30
  foreach chain $chains {
    if {[lindex $chain 1] == "core_clk"} {
      set shortest [expr {min($shortest, [llength [lindex $chain 2]])}]
    }
  }
  set best {}
  set best_distance 1e30
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] index clock flops
    if {$clock != "core_clk" || [llength $flops] > $shortest + 1} {
      continue
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set name [lindex $flops $position]
      if {[string match $spare_prefix* $name]} {
        continue
      }
      set distance [distance_um $place [inst_centre [find_inst $name]]]
      if {$distance < $best_distance} {
        set best [list $chain $position $name]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position name
  set next [find_inst $name]
  set scan_in [[$next findITerm SI] getNet]
  set scan_enable [[$next findITerm SE] getNet]
  attach $spare SI $scan_in
  attach $spare SE $scan_enable
  set output [[$spare findITerm QN] getNet]

  # Drive the next scan input through a spare buffer beside the spare flop, which gives the link a delay to hold
  # against the clock skew and keeps the flop's own output net short
  lassign [take_spare BUF $place] buffer distance
  set link [odb::dbNet_create $block ${prefix}_scan_[$spare getName]]
  attach $buffer A $output
  [$buffer findITerm Y] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $link
  lappend used_spares [list $buffer scan_link:[$spare getName] $distance]
  set flops [lindex $chains $chain 2]
  lset chains $chain 2 [linsert $flops $position [$spare getName]]
  lappend stitched [list [$spare getName] [lindex $chains $chain 0] $name $best_distance]
  puts [format "eco map: %-24s on chain %d ahead of %s, %.1f um" [$spare getName] [lindex $chains $chain 0] $name \
    $best_distance]
}

# Keep every used gate away from later repair
foreach item $used_spares {
  set inst [lindex $item 0]
  if {![string match *sdfh* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Write the chain list
set channel [open $::layout_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain index clock flops
  puts $channel "chain $index $clock [llength $flops]"
  foreach flop $flops {
    puts $channel "  [string map {[ \\[ ] \\]} $flop]"
  }
}
close $channel

# Write the used spares
set channel [open $::layout_dir/spares_used.txt w]
puts $channel "# spare master function distance_um"
foreach item $used_spares {
  lassign $item inst function distance
  puts $channel [format "%s %s %s %.1f" [$inst getName] [[$inst getMaster] getName] $function $distance]
}
close $channel

# Count the spares by type
set counts [dict create]
foreach item $used_spares {
  dict incr counts [[[lindex $item 0] getMaster] getName]
}
dict for {master count} $counts {
  puts [format "eco map: %-22s %3d used" $master $count]
}
puts "eco map: [llength $used_spares] spares used, [llength $added_inverters] of them inverters for a tap's polarity,\
  [llength $complex_forms] complex gates serving as two-input gates"

# Take the wires off every net whose pins changed, and list those nets for the router
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set channel [open $::layout_dir/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "eco map: [llength $changed] nets changed"

save_stage 7_1_map 1

# Write the mapped netlist without the cells that only fill rows and tie wells, for the mapping's own proof
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell isFiller] || [$cell getType] == "CORE_WELLTAP" || [string match DECAP* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $layout_dir/7_1_map.v
