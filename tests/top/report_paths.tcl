# Reports of the listed port paths

# Read the path list, each path as name, end (from or to) and port
proc read_path_list {file} {
  set channel [open $file]
  set paths {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 1] ni {from to}} {
      close $channel
      error "paths: cannot read \"$line\" in $file"
    }
    lappend paths $line
  }
  close $channel
  if {![llength $paths]} {
    error "paths: $file lists no path"
  }
  return $paths
}

# Report each path's setup and hold under a heading
proc report_listed_paths {paths_file report_file corner} {
  set channel [open $report_file w]
  close $channel
  set paths [read_path_list $paths_file]
  foreach path $paths {
    lassign $path name end port
    set ports [get_ports -quiet $port]
    foreach {check side} {setup max hold min} {
      set channel [open $report_file a]
      puts $channel "\n==== path $name $check $corner $end $port"
      if {![llength $ports]} {
        puts $channel "no port $port"
      }
      close $channel
      if {[llength $ports]} {
        report_checks -$end $ports -path_delay $side -format full_clock_expanded -digits 2 >> $report_file
      }
    }
  }
  puts "paths: [llength $paths] paths at $corner into $report_file"
}
