# Libraries and stage checkpoints

source $::env(FLOW_DIR)/settings.tcl

# Take a speed grade's settings over the release's, where the grade's make rules name a file
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_lefs {}
foreach macro [list $bank_master $rect_queue_master $dcs_queue_master] {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Read the constraints and stop on any warning, so that a pattern that matches nothing ends the run
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file == ""} {
    set sdc_file $::env(DESIGN_SDC)
  }
  set log $::report_dir/sdc_read.log
  log_begin $log
  read_sdc $sdc_file
  log_end
  set channel [open $log]
  set messages [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} [read $channel]]
  close $channel
  if {[llength $messages] > 0} {
    puts [join $messages \n]
    error "constraints: [llength $messages] warnings or errors while reading $sdc_file"
  }
  puts "constraints: read $sdc_file cleanly"
}

# Tell whether a port has a timed path, such as one that a set_max_delay bounds
proc port_is_timed {name direction} {
  set report $::report_dir/port_paths.rpt
  if {$direction == "input"} {
    report_checks -from [get_ports $name] -format end > $report
  } else {
    report_checks -to [get_ports $name] -format end > $report
  }
  set channel [open $report]
  set timed [regexp {\((MET|VIOLATED)\)} [read $channel]]
  close $channel
  return $timed
}

# Stop on unconstrained endpoints, unclocked registers, loops and ports without a timed path.
# Before the chains are stitched, the open scan inputs of scan flops are the only endpoints let pass.
proc check_constraints {stage {unstitched 0}} {
  set report $::report_dir/${stage}_check_setup.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [string trimright [read $channel]] \n]
  close $channel
  set gaps {}
  set excused 0
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> item]} {
      if {[string trim $line] != ""} {
        lappend gaps $line
      }
      continue
    }
    if {$unstitched && [regexp {unconstrained endpoint} $section] && [regexp {^(.*)/SI$} $item -> inst_name]} {
      set inst [[design_block] findInst $inst_name]
      if {$inst != "NULL" && [[$inst findITerm SI] getNet] == "NULL"} {
        incr excused
        continue
      }
    }
    if {[regexp {missing set_input_delay} $section] && [port_is_timed $item input]} {
      continue
    }
    if {[regexp {missing set_output_delay} $section] && [port_is_timed $item output]} {
      continue
    }
    lappend gaps "$section: $item"
  }
  if {[llength $gaps] > 0} {
    puts [join $gaps \n]
    error "constraints: check_setup found gaps at $stage (see $report)"
  }
  if {$excused > 0} {
    puts "constraints: check_setup clean at $stage but for $excused scan inputs still to be stitched"
  } else {
    puts "constraints: check_setup clean at $stage"
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  source $::platform_dir/setRC.tcl
}

proc save_stage {name {with_def 0}} {
  write_db $::layout_dir/$name.odb
  if {$with_def} {
    write_def $::layout_dir/$name.def
  }
  puts "stage: saved $name"
}

proc design_block {} {
  return [ord::get_db_block]
}

# Keep signal wiring off the layer above each block pin, from the die edge to $depth um inside, so that a top's
# router can reach every pin from above. The obstructions hold through routing and the hold ECO, and the final stage
# removes them.
proc add_pin_access_keepouts {depth} {
  set block [design_block]
  set tech [[ord::get_db] getTech]
  set reach [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set above [$tech findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] + 1}]]
        if {$above == "NULL"} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$y0 <= [$die yMin]} {
          set y1 [expr {[$die yMin] + $reach}]
        } elseif {$y1 >= [$die yMax]} {
          set y0 [expr {[$die yMax] - $reach}]
        } elseif {$x0 <= [$die xMin]} {
          set x1 [expr {[$die xMin] + $reach}]
        } elseif {$x1 >= [$die xMax]} {
          set x0 [expr {[$die xMax] - $reach}]
        } else {
          continue
        }
        odb::dbObstruction_create $block $above $x0 $y0 $x1 $y1
        incr count
      }
    }
  }
  puts "pins: $count keepouts above the block pins, $depth um deep"
}

proc remove_pin_access_keepouts {} {
  set die [[design_block] getDieArea]
  set count 0
  foreach obstruction [[design_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "pins: $count keepouts removed"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[design_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[design_block] getDbUnitsPerMicron])}]
}
