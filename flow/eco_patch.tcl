# Functional ECO patch

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_common.tcl
read_libraries
read_db $::env(ECO_START_DB)
source $platform_dir/setRC.tcl

set block [design_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set anchor_name $::env(ECO_SPLICE_AFTER)

# Find an instance or net by the name that synthesis gave it, whose brackets the database escapes
proc find_inst {name} {
  set inst [[design_block] findInst $name]
  if {$inst == "NULL"} {
    set inst [[design_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[design_block] findNet $name]
  if {$net == "NULL"} {
    set net [[design_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net == "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc is_physical_only {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [$master getType] == "CORE_WELLTAP" || [string match DECAP* [$master getName]]}]
}

# Record the start's cells, so that new and removed ones can be told apart later
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_physical_only $inst]} {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
  }
}
puts "eco: start database $::env(ECO_START_DB) with [dict size $start_cells] cells"

# Record each net's pins, to find later the nets whose wires the patch makes stale
set start_nets [snapshot_nets]

# Take out the fill, so that the new cells find free sites
remove_fillers

# Open an incremental routing session around the edits
start_incremental_route

# Read the edits
set channel [open $::env(ECO_EDITS)]
set edits {}
foreach line [split [read $channel] \n] {
  if {$line != "" && ![string match #* $line]} {
    lappend edits $line
  }
}
close $channel
puts "eco: [llength $edits] edits from $::env(ECO_EDITS)"

# Create the new nets first, since cells and registers refer to them
set new_nets {}
foreach edit $edits {
  if {[lindex $edit 0] == "net"} {
    set net [odb::dbNet_create $block [lindex $edit 1]]
    lappend new_nets $net
  }
}

# Create the new gates and connect their pins
set new_cells {}
foreach edit $edits {
  if {[lindex $edit 0] != "cell"} {
    continue
  }
  lassign $edit kind name master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} [lrange $edit 3 end] {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  lappend new_cells $inst
}

# Check that no net has gained a second driver
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    set drivers 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers > 1 || [llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] == "INPUT"} {
      error "eco: net [$net getName] has $drivers drivers after [$inst getName] was added"
    }
  }
}

# Create the new registers as scan flops beside the splice anchor, on its clock and scan enable
set anchor [find_inst $anchor_name]
if {$anchor == "NULL"} {
  error "eco: splice anchor $anchor_name is not in the database"
}
set anchor_clock [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
set new_registers {}
foreach edit $edits {
  if {[lindex $edit 0] != "register"} {
    continue
  }
  set name [lindex $edit 1]
  set master_name [lindex $edit 2]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    error "eco: register $name is a $master_name, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
    [string map {[ \\[ ] \\]} $name]]
  foreach {pin net_name} [lrange $edit 3 end] {
    set net [find_net $net_name]
    if {$pin == "CLK" && $net != $anchor_clock} {
      error "eco: register $name is clocked by $net_name, not by the anchor's clock [$anchor_clock getName]"
    }
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  lappend new_registers $inst
  puts "eco: register [$inst getName] [[$inst getMaster] getName] on clock [$anchor_clock getName]"
}

# Reconnect the changed sink pins, keeping their old nets for the sweep
set old_nets {}
set sinks 0
foreach edit $edits {
  if {[lindex $edit 0] != "sink"} {
    continue
  }
  lassign $edit kind name pin net_name
  set inst [find_inst $name]
  if {$inst == "NULL"} {
    error "eco: sink $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $iterm disconnect
    lappend old_nets $old
  }
  $iterm connect [find_net $net_name]
  incr sinks
}
# Move every load of a substituted net onto the new net that replaces its driver's function
set moved_loads 0
foreach edit $edits {
  if {[lindex $edit 0] != "substitute"} {
    continue
  }
  lassign $edit kind old_name new_name
  set old [find_net $old_name]
  set new [find_net $new_name]
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new
      incr moved_loads
    }
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $new
    incr moved_loads
  }
  lappend old_nets $old
  puts "eco: loads of $old_name moved onto $new_name"
}
puts "eco: [llength $new_cells] gates and [llength $new_registers] registers created, $sinks sink pins reconnected,\
  $moved_loads loads moved"

# Splice the new registers into the anchor's chain directly after it
set chains_in [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $chains_in]] \n]
close $chains_in
set anchor_line [lsearch -exact $chain_lines "  [$anchor getName]"]
if {$anchor_line < 0} {
  error "eco: [$anchor getName] is in no scan chain"
}
set next_name [string trim [lindex $chain_lines [expr {$anchor_line + 1}]]]
set next [$block findInst $next_name]
if {$next == "NULL" || [string match chain* $next_name]} {
  error "eco: the anchor ends its chain, so the splice needs a scan output port"
}
set previous [[$anchor findITerm QN] getNet]
foreach inst $new_registers {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
set next_si [$next findITerm SI]
lappend old_nets [$next_si getNet]
$next_si disconnect
$next_si connect $previous
puts "eco: spliced [llength $new_registers] registers between [$anchor getName] and $next_name"

# Write the chains with the new registers, and count them in their chain's header
set header_line $anchor_line
while {![string match chain* [lindex $chain_lines $header_line]]} {
  incr header_line -1
}
lassign [lindex $chain_lines $header_line] word index domain length
set chain_lines [lreplace $chain_lines $header_line $header_line \
  "chain $index $domain [expr {$length + [llength $new_registers]}]"]
set spliced {}
foreach inst $new_registers {
  lappend spliced "  [$inst getName]"
}
set chain_lines [linsert $chain_lines [expr {$anchor_line + 1}] {*}$spliced]
set chains_out [open $layout_dir/scan_chains.txt w]
puts $chains_out [join $chain_lines \n]
close $chains_out

# Sweep the gates that drive nothing any more, back through their inputs
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set swept {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [has_loads $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [llength [$driver getITerms]] == 0} {
    continue
  }
  set inputs {}
  set other_loads 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net && [has_loads [$iterm getNet]]} {
      incr other_loads
    }
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {$other_loads > 0} {
    continue
  }
  lappend swept [list [$driver getName] [$master getName]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      set output_net [$iterm getNet]
      $iterm disconnect
      if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
  }
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
set report [open $report_dir/eco_swept.txt w]
foreach cell [lsort -index 0 $swept] {
  puts $report [join $cell " "]
}
close $report
puts "eco: [llength $swept] cells swept as dead, listed in $report_dir/eco_swept.txt"

# Put each new cell at the mean of the placed cells that it connects to, the registers first
proc connected_mean {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour == $inst || [$neighbour getPlacementStatus] == "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set unplaced [concat $new_registers $new_cells]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set mean [connected_mean $inst]
    if {$mean == {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$mean
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

# Relax the new cells towards their neighbours' mean a few times, which pulls chains of new gates into a line
# between the start cells that they join instead of leaving them where each was first put
for {set pass 0} {$pass < 10} {incr pass} {
  foreach inst [concat $new_registers $new_cells] {
    $inst setLocation {*}[connected_mean $inst]
  }
}

# Legalize the new cells alone, with every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_patch_placement.rpt
global_connect

# Report the moves of the new cells, which tell how far the free sites lay from their ideal places
set moved 0.0
set farthest 0.0
foreach inst [concat $new_registers $new_cells] {
  set mean [connected_mean $inst]
  lassign [$inst getLocation] x y
  set distance [expr {[microns [expr {abs($x - [lindex $mean 0]) + abs($y - [lindex $mean 1])}]]}]
  set moved [expr {$moved + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: new cells placed %.1f um on average from the mean of their neighbours, %.1f um at most" \
  [expr {$moved / max(1, [llength $new_cells] + [llength $new_registers])}] $farthest]

# List what was added
set report [open $report_dir/eco_added.txt w]
foreach inst [concat $new_registers $new_cells] {
  puts $report "[$inst getName] [[$inst getMaster] getName]"
}
close $report
puts "eco: [expr {[llength $new_cells] + [llength $new_registers]}] cells added, listed in $report_dir/eco_added.txt"

# Route the new nets and those whose pins changed
route_touched patch $start_nets {}

save_stage 7_1_patch
