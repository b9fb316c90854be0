# Hand-off view sessions

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

set views_dir $::env(VIEWS_DIR)
set final_db $::env(VIEWS_FINAL_DB)

# Keep each session's reports apart from the layout's and from the other sessions'
proc use_view_reports {name} {
  set ::report_dir $::views_dir/reports/$name
  file mkdir $::report_dir
}

# ASAP7 has one set of extraction rules, so both corners extract with it.
set corner_libs [dict create ss $slow_libs ff $fast_libs]
set corner_rules [dict create ss $platform_dir/rcx_patterns.rules ff $platform_dir/rcx_patterns.rules]

proc corner_spef {corner} {
  return $::views_dir/${::design_name}_$corner.spef
}

# Open the final database with one corner's libraries alone
proc open_view_corner {corner} {
  if {![dict exists $::corner_libs $corner]} {
    error "views: unknown corner $corner, expected one of [dict keys $::corner_libs]"
  }
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::final_db
  source $::platform_dir/setRC.tcl
  puts "views: opened $::final_db at corner $corner"
}

# Read constraints once the corner's parasitics are in, as sign-off does, with propagated clocks
proc read_view_constraints {sdc_file} {
  report_worst_slack -max
  set ::clock_tree_built 1
  read_constraints $sdc_file
}

# Replace the writer's first line by the project's heading
proc stamp_view {raw_file out_file heading} {
  set channel [open $raw_file]
  set lines [split [read $channel] \n]
  close $channel
  if {[regexp {generated-by} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $out_file w]
  puts $channel $heading
  puts -nonewline $channel [join $lines \n]
  close $channel
  file delete $raw_file
  puts "views: wrote $out_file"
}
