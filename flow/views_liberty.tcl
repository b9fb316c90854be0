# Liberty arcs of a block model

# Read the output load that a constraints file sets on all outputs
proc sdc_port_load {sdc_file} {
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_load\s+(\S+)\s+\[all_outputs\]} $text -> load]} {
    error "views: no set_load on all outputs in $sdc_file"
  }
  return $load
}

# Read templates, library attributes and the timing groups of every pin.
# An arc is a dict of pin, direction, related, type, early (1 for the groups with an sdf_cond) and tables, each table
# its template and rows of numbers.
proc read_model_arcs {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set templates {}
  set attributes {}
  set arcs {}
  set depth 0
  set template ""
  set pin ""
  set direction ""
  set arc {}
  set arc_depth -1
  set table ""
  foreach line $lines {
    if {$table ne ""} {
      append values $line
      if {[regexp {\);\s*$} $line]} {
        set rows [lmap {match row} [regexp -all -inline {"([^"]*)"} $values] { split $row , }]
        dict set arc tables $table [list $table_template $rows]
        set table ""
      }
      continue
    }
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+);} $line -> key value]} {
      dict set templates $template $key $value
    } elseif {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> key value]} {
      dict set templates $template $key [split $value ,]
    } elseif {[regexp {^\s*(nom_voltage|nom_temperature|time_unit)\s*:\s*"?([^";]+)"?;} $line -> key value]} {
      dict set attributes $key $value
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set template ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set arc [dict create pin $pin direction $direction related "" type "" early 0 tables {}]
      set arc_depth $depth
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      dict set arc type $type
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      dict set arc early 1
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{\s*$} $line -> table table_template]} {
      set values ""
    }
    incr depth [expr {$opening - $closing}]
    if {$arc_depth >= 0 && $depth == $arc_depth} {
      lappend arcs $arc
      set arc_depth -1
    }
  }
  return [dict create templates $templates attributes $attributes arcs $arcs]
}

# Find the two points of an index around a value, and the share of the way between them
proc index_span {index value} {
  set count [llength $index]
  if {$count == 1} {
    return [list 0 0 0.0]
  }
  set low 0
  while {$low < $count - 2 && $value > [lindex $index [expr {$low + 1}]]} {
    incr low
  }
  set from [lindex $index $low]
  set to [lindex $index [expr {$low + 1}]]
  return [list $low [expr {$low + 1}] [expr {($value - $from) / double($to - $from)}]]
}

# Look a table up at a point given as {variable value}, linearly; variables that the point lacks count as 0
proc table_value {templates table point} {
  lassign $table template rows
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set spans {}
  foreach key {variable_1 variable_2} {
    if {[dict exists $templates $template $key]} {
      set variable [dict get $templates $template $key]
      set value [expr {[dict exists $point $variable] ? [dict get $point $variable] : 0.0}]
      lappend spans [index_span [dict get $templates $template [string map {variable index} $key]] $value]
    }
  }
  if {[llength $spans] == 1} {
    lassign [lindex $spans 0] low high share
    set row [lindex $rows 0]
    return [expr {[lindex $row $low] + $share * ([lindex $row $high] - [lindex $row $low])}]
  }
  lassign [lindex $spans 0] row_low row_high row_share
  lassign [lindex $spans 1] column_low column_high column_share
  set sides {}
  foreach row [list [lindex $rows $row_low] [lindex $rows $row_high]] {
    lappend sides [expr {[lindex $row $column_low] + $column_share * ([lindex $row $column_high] - [lindex $row $column_low])}]
  }
  lassign $sides first second
  return [expr {$first + $row_share * ($second - $first)}]
}

# The larger of an arc's rise and fall values at a point, or with side min the smaller
proc arc_value {model arc point {side max}} {
  set values {}
  dict for {kind table} [dict get $arc tables] {
    lappend values [table_value [dict get $model templates] $table $point]
  }
  return [tcl::mathfunc::$side {*}$values]
}
