# Constraints that stand alone, for the models
#
# tclsh flow/views_model_sdc.tcl SDC   write SDC to standard output with each line that sources a file of the project,
#                                       in it or in a file that it sources, replaced by that file's lines. Files of the
#                                       machine, such as the sign-off command's procedures, stay sourced, and a file
#                                       that sources no file of the project comes out byte for byte as it is.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/views_model_sdc.tcl SDC"
  exit 2
}

proc read_lines {file} {
  set channel [open $file]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# Name a file of the project from the project's folder, the working folder, and any other file by its full path
proc project_name {file} {
  set path [file normalize $file]
  set root [file normalize [pwd]]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

proc in_project {file} {
  return [expr {[file pathtype [project_name $file]] eq "relative"}]
}

# The lines of a file, each line that sources a file of the project replaced by that file's lines. The file's name is
# evaluated as the constraints reader would, with [info script] giving the file that holds the line.
proc expand {file depth} {
  if {$depth > 8} {
    error "views: sources nest deeper than 8 files at $file"
  }
  set lines {}
  foreach line [read_lines $file] {
    if {![regexp {^\s*source\s+(.*\S)\s*$} $line -> arguments]} {
      lappend lines $line
      continue
    }
    info script $file
    if {[catch {eval [list list] $arguments} words] || [llength $words] != 1} {
      error "views: cannot tell the file that line \"$line\" of $file sources"
    }
    set sourced [lindex $words 0]
    if {![in_project $sourced]} {
      lappend lines $line
      continue
    }
    if {![file isfile $sourced]} {
      error "views: $file sources $sourced, which is no file"
    }
    set name [project_name $sourced]
    set body [expand $sourced [expr {$depth + 1}]]
    if {[llength $body] > 0 && [lindex $body end] eq ""} {
      set body [lrange $body 0 end-1]
    }
    lappend lines "# The lines of $name, which [project_name $file] sources here" {*}$body "# End of $name"
  }
  return $lines
}

if {[catch {expand [lindex $argv 0] 0} lines]} {
  puts stderr $lines
  exit 1
}
fconfigure stdout -translation binary
puts -nonewline [join $lines \n]
