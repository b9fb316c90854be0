# Static IR drop of the final grid

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set output_dir $::env(IR_OUTPUT)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set feed_step 2.0
set macros {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}

# Read the typical libraries, whose units the layer resistances below are given in
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the routed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $layout_dir/6_final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Give every layer its resistance. The platform leaves M8 and M9 without one, so they take sign-off's 0.01.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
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
