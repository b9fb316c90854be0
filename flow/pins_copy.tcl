# Pin placement copied from a released abstract

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_1_floorplan
set block [design_block]
set tech [[ord::get_db] getTech]

# Read the shapes of every signal pin of the abstract; the grid step makes the supply pins
set channel [open $pin_source_lef]
set shapes [dict create]
set pin ""
set layer ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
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
puts "pins: [dict size $shapes] pins read from $pin_source_lef"

# Check that the abstract and the netlist have the same ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set missing {}
foreach name $ports {
  if {![dict exists $shapes $name]} {
    lappend missing $name
  }
}
set extra {}
dict for {name boxes} $shapes {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $missing] > 0 || [llength $extra] > 0} {
  error "pins: ports without a pin in the abstract: [lrange $missing 0 9]; pins without a port: [lrange $extra 0 9]"
}

# Place each pin on its released shapes
foreach name $ports {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer == "NULL"} {
      error "pins: $name is on an unknown layer $layer_name"
    }
    odb::dbBox_create $bpin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  $bpin setPlacementStatus PLACED
}
puts "pins: [llength $ports] pins placed as in $pin_source_lef"

save_stage 2_2_pins
