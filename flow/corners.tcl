# Slow and fast corners

# Collect the fast libraries, dated as the slow ones
set fast_libs {}
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_$date.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}

# The SRAMs have a typical view alone, which serves both corners.
foreach macro [list $bank_master $rect_queue_master $dcs_queue_master] {
  lappend fast_libs $platform_dir/lib/NLDM/$macro.lib
}

# Open a stage at the named corners with the wire values, clock wires taken as M5. Port budgets follow the register
# mean at each corner, and with several corners loaded one reference register serves them all, so stages that repair or
# judge hold load one corner alone, as sign-off does.
proc open_corner_stage {name {corners {slow fast}}} {
  set ::loaded_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::layout_dir/$name.odb
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # Link the timing graph before the constraints are read, because the fast XOR and XNOR cells carry an arc that the
  # slow ones lack, and its warning would otherwise stop the constraint check
  report_worst_slack -max
}

# Sum the failing ends of a clock on one side at one corner, and find its worst slack
proc clock_slack {clock side corner} {
  set report $::report_dir/slack_${clock}_${side}_$corner.rpt
  report_checks -path_delay $side -path_group $clock -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $report
  set channel [open $report]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split [read $channel] \n] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      continue
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  close $channel
  return [list $worst $total $count]
}

# Report setup and hold of each clock at each corner
proc report_clock_slacks {stage {scene_prefix ""}} {
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    foreach {side label} {max setup min hold} {
      foreach corner $::loaded_corners {
        lassign [clock_slack $name $side $scene_prefix$corner] worst total count
        if {$worst == ""} {
          puts [format "timing: %-10s %-8s %-5s %-4s no path" $stage $name $label $corner]
          continue
        }
        puts [format "timing: %-10s %-8s %-5s %-4s worst %8.1f ps  TNS %10.1f ps  %5d failing ends" \
          $stage $name $label $corner $worst $total $count]
      }
    }
  }
}

# Report the cells without fill, taps and macros, and the utilization
proc report_cells {stage} {
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  set slvt 0
  foreach inst [[design_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [[design_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts [format "cells: %-10s %d cells, %.1f um2, utilization %.2f%%, SLVT %.1f%% of cells" $stage $cells $cell_area \
    [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
}
