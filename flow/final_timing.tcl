# Final timing at one corner, both modes

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(TIMING_CORNER)
open_corner_stage 6_final $corner
set ::clock_tree_built 1

# Read the sign-off modes, with the test pins held as each mode holds them
set_mode func
read_constraints $::env(FUNC_SDC)
set_mode shift
define_scene shift_$corner -mode shift -liberty [set ${corner}_libs]
read_constraints $::env(SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  read_spef -corner [expr {$mode == "func" ? $corner : "shift_$corner"}] $layout_dir/6_final.spef
}

# Find the worst slack over every path group on one side
proc worst_slack_of {side scene report} {
  report_checks -path_delay $side -corner $scene -group_path_count 1 -format end -digits 3 > $report
  set channel [open $report]
  set worst ""
  foreach line [split [read $channel] \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $channel
  if {$worst == ""} {
    error "timing: no $side paths at $scene"
  }
  return $worst
}

# Report each mode's worst setup and hold, and the worst paths. The repair stages each see one corner and one side, so
# this report is where a setup loss from the fast corner's hold buffers, or a slow hold miss in shift, would show.
set slack_floor 0.0
if {[info exists ::env(TIMING_SLACK_FLOOR)]} {
  set slack_floor $::env(TIMING_SLACK_FLOOR)
}
set misses {}
foreach mode {func shift} {
  set_mode $mode
  set scene [expr {$mode == "func" ? $corner : "shift_$corner"}]
  set setup [worst_slack_of max $scene $report_dir/final_${mode}_${corner}_setup.rpt]
  set hold [worst_slack_of min $scene $report_dir/final_${mode}_${corner}_hold.rpt]
  puts [format "timing: final %-5s %-4s setup worst %8.1f ps  hold worst %8.1f ps" $mode $corner $setup $hold]
  foreach {side slack} [list setup $setup hold $hold] {
    if {$slack < $slack_floor} {
      lappend misses "$mode $side at $corner: $slack ps"
    }
  }
  report_checks -path_delay max -corner $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $report_dir/final_${mode}_${corner}_paths.rpt
  report_checks -path_delay min -corner $scene -group_path_count 3 -digits 1 >> $report_dir/final_${mode}_${corner}_paths.rpt
  report_clock_slacks final_$mode [expr {$mode == "func" ? "" : "shift_"}]
}
set_mode func

# Stop on any slack under the floor, which is 0 unless a test raises it
if {[llength $misses] > 0} {
  error "timing: under $slack_floor ps: [join $misses {, }]"
}
