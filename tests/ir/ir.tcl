# Static IR drop of the grid

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set output_dir $::env(IR_OUTPUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set feed_step 2.0
set macros {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

# Read the routed or placed layout. No Liberty is read, because with the cell libraries linked the solver's
# drop no longer follows the instance power set below (a hundredth of it still gave 77% on VDD).
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the platform's wire resistance in kohm/um and via resistance in kohm a cut
set wire_kohm [dict create]
set via_kohm [dict create]
set channel [open $platform_dir/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set wire_kohm $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set via_kohm $layer $value
  }
}
close $channel

# Fill the layers that the platform leaves out (M8 and M9) from its extraction rules at minimum width, also in kohm/um
set channel [open $platform_dir/rcx_patterns.rules]
set wanted ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Metal\s+(\d+)\s+RESOVER\s+0\s*$} $line -> level]} {
    set wanted [expr {[dict exists $wire_kohm M$level] ? "" : "M$level"}]
  } elseif {$wanted != "" && [regexp {^\s*[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+([0-9.eE+-]+)\s*$} $line -> value]} {
    dict set wire_kohm $wanted $value
    set wanted ""
  }
}
close $channel

# Set the solver's resistance in ohm a square (over the minimum width) and ohm a cut
set tech [ord::get_db_tech]
for {set level 1} {$level <= 9} {incr level} {
  if {![dict exists $wire_kohm M$level] || ($level < 9 && ![dict exists $via_kohm V$level])} {
    error "ir: no resistance for M$level or V$level in the platform"
  }
  set layer [$tech findLayer M$level]
  set width [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  $layer setResistance [expr {[dict get $wire_kohm M$level] * 1000.0 * $width}]
  if {$level < 9} {
    [$tech findLayer V$level] setResistance [expr {[dict get $via_kohm V$level] * 1000.0}]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getResistance] > 0} {
    set per [expr {[$layer getType] == "CUT" ? "a cut" : "a square"}]
    puts [format "ir: %s at %.4f ohm %s" [$layer getName] [$layer getResistance] $per]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read the fixed SRAM power from the limits, in mW at one access a cycle
set macro_mw [dict create]
set channel [open $::env(IR_LIMITS)]
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section == "power.macro_mw" && [regexp {^\s*(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $channel
foreach macro $macros {
  if {![dict exists $macro_mw $macro]} {
    error "ir: no power for $macro in $::env(IR_LIMITS)"
  }
}

# Set each standard cell's power from the virus run, and each SRAM's stated power, both scaled
set cell_power 0.0
set macro_power 0.0
set cells 0
set channel [open $::env(IR_INSTANCES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name power
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "ir: instance $name of the power table is not in the layout"
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set power [expr {$power * $scale}]
  set_pdnsim_inst_power -inst $name -power $power
  set cell_power [expr {$cell_power + $power}]
  incr cells
}
close $channel
set sram_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set power [expr {[dict get $macro_mw $master] * 1e-3 * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
  incr sram_count
}
puts [format "ir: %d cells at %.3f mW and %d SRAMs at %.3f mW, %.2f times the virus run" \
  $cells [expr {1000.0 * $cell_power}] $sram_count [expr {1000.0 * $macro_power}] $scale]

# Read the bumps
set bumps {}
set channel [open $::env(IR_BUMPS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] net x y size
  lappend bumps [list $net $x $y $size]
}
close $channel

# Put feed points every 2 um along each M9 strap of the bump's net under its pad
proc write_sources {net voltage file only_first} {
  global block units bumps feed_step
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}] \
          [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
      }
    }
  }
  set channel [open $file w]
  set used 0
  set points 0
  foreach bump $bumps {
    lassign $bump bump_net center_x center_y size
    if {$bump_net != $net || ($only_first && $used > 0)} {
      continue
    }
    set half [expr {$size / 2.0}]
    set count 0
    foreach strap $straps {
      lassign $strap left right bottom top
      set strap_x [expr {($left + $right) / 2.0}]
      set low [expr {max($bottom, $center_y - $half)}]
      set high [expr {min($top, $center_y + $half)}]
      if {abs($strap_x - $center_x) > $half || $low >= $high} {
        continue
      }
      for {set y [expr {$low + $feed_step / 2.0}]} {$y < $high} {set y [expr {$y + $feed_step}]} {
        puts $channel [format "%.3f,%.3f,%.3f,%.3f" $strap_x $y [expr {$right - $left}] $voltage]
        incr count
      }
    }
    if {$count == 0} {
      error [format "ir: no %s strap on M9 under the bump at %.3f %.3f" $net $center_x $center_y]
    }
    incr points $count
    incr used
  }
  close $channel
  puts "ir: $net fed at $points points under $used bumps"
}

# Solve each rail
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set name [string tolower $net]
  write_sources $net $voltage $output_dir/$name.vsrc $::env(IR_ONE_BUMP)
  analyze_power_grid -net $net -vsrc $output_dir/$name.vsrc -voltage_file $output_dir/$name.voltage.csv \
    -error_file $output_dir/$name.errors.rpt
}
puts "ir: done"
