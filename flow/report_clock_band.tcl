# Clock buffers in the pass-through band

source $::env(FLOW_DIR)/report_common.tcl
set layout_name [layout_label $::env(REPORT_LAYOUT)]
set block [open_layout $::env(REPORT_LAYOUT)]
set band_share 0.9
if {[info exists ::env(REPORT_BAND_SHARE)]} {
  set band_share $::env(REPORT_BAND_SHARE)
}

# Take the band as the narrowest run of rows that holds the given share of the pass-through cells
set pass_cells {}
foreach inst [$block getInsts] {
  if {[string match u_pass_through* [$inst getName]] && [inst_kind $inst] != "physical"} {
    set box [$inst getBBox]
    lappend pass_cells [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set pass_count [llength $pass_cells]
if {$pass_count == 0} {
  report_fail "no pass-through cells (u_pass_through*) in $layout_name"
}
set pass_cells [lsort -integer -index 0 $pass_cells]
set band_count [expr {int(ceil($band_share * $pass_count))}]
set band_bottom ""
for {set first 0} {$first + $band_count <= $pass_count} {incr first} {
  set bottom [lindex $pass_cells $first 0]
  set top [lindex $pass_cells [expr {$first + $band_count - 1}] 1]
  if {$band_bottom == "" || $top - $bottom < $band_top - $band_bottom} {
    set band_bottom $bottom
    set band_top $top
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows [expr {($band_top - $band_bottom) / $row_height}]
set band_left [tcl::mathfunc::min {*}[lmap cell $pass_cells {lindex $cell 2}]]
set band_right [tcl::mathfunc::max {*}[lmap cell $pass_cells {lindex $cell 3}]]

set lines {}
lappend lines "Clock buffers in the pass-through band of $layout_name"
lappend lines ""
lappend lines [format "Band: y %.2f to %.2f um (%.2f um, %d rows), holding %d of %d pass-through cells (%.0f%%)" \
  [microns $band_bottom] [microns $band_top] [microns [expr {$band_top - $band_bottom}]] $band_rows \
  $band_count $pass_count [expr {100.0 * $band_count / $pass_count}]]
lappend lines [format "Pass-through cells span x %.2f to %.2f um" [microns $band_left] [microns $band_right]]
puts [join $lines \n]

# Find the clocks and their buffers, which a layout before the tree stage lacks
set clocks [trace_clocks $block]
set buffer_total 0
foreach {clock sinks} $clocks {
  incr buffer_total [llength $clock_buffers($clock)]
}
if {$buffer_total == 0} {
  report_fail "no clock buffers in $layout_name, which must hold the clock trees"
}

# Count the clock buffers whose centre lies in the band
lappend lines ""
lappend lines [format "%-10s %10s %8s %8s %8s" clock "clock pins" buffers "in band" share]
set in_band_total 0
set names [dict create]
foreach {clock sinks} $clocks {
  set inside 0
  foreach inst $clock_buffers($clock) {
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $band_bottom && $y <= $band_top} {
      incr inside
      set in_band($clock,[$inst getId]) 1
    }
    regsub -all {[0-9]+} [$inst getName] N pattern
    dict incr names $pattern
  }
  set count [llength $clock_buffers($clock)]
  set in_band_count($clock) $inside
  incr in_band_total $inside
  lappend lines [format "%-10s %10d %8d %8d %7.1f%%" $clock $sinks $count $inside \
    [expr {$count > 0 ? 100.0 * $inside / $count : 0.0}]]
}
lappend lines [format "%-10s %10s %8d %8d %7.1f%%" total "" $buffer_total $in_band_total [expr {100.0 * $in_band_total / $buffer_total}]]

# Check the names against the trees
set named_off_tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && ![info exists is_clock_buffer([$inst getId])]} {
    incr named_off_tree
  }
}
lappend lines "Cells named clkbuf* but off the trees: $named_off_tree"
lappend lines ""
lappend lines "Clock buffer names (digits as N)"
foreach pattern [lsort [dict keys $names]] {
  lappend lines [format "  %-32s %5d" $pattern [dict get $names $pattern]]
}
set report [open_output $::env(REPORT_TEXT)]
puts $report [join $lines \n]
close $report
puts [join [lrange $lines 4 end] \n]

# Write the shapes: the cells dimmed, the pass-through cells, the band and the buffers of each clock
set table [open_output $::env(REPORT_TABLE)]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $table [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $table "title $layout_name, clock buffers and the pass-through band"
puts $table "columns 2"
foreach inst [$block getInsts] {
  set kind [inst_kind $inst]
  if {$kind == "physical" || [info exists is_clock_buffer([$inst getId])]} {
    continue
  }
  set class cell
  if {$kind == "macro"} {
    set class macro
  } elseif {[string match u_pass_through* [$inst getName]]} {
    set class pass
  }
  set box [$inst getBBox]
  puts $table [format "box %s %.3f %.3f %.3f %.3f" $class [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
puts $table [format "box band %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns $band_bottom] [microns [$core xMax]] \
  [microns $band_top]]
set colours {#ffe119 #42d4f4 #3cb44b #f032e6 #ffffff}
set styles {}
foreach {clock sinks} $clocks {
  foreach inst $clock_buffers($clock) {
    set box [$inst getBBox]
    puts $table [format "box clock_%s %.3f %.3f %.3f %.3f" $clock [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
  set colour [lindex $colours [expr {[llength $styles] % [llength $colours]}]]
  lappend styles "style clock_$clock $colour marker $clock, [llength $clock_buffers($clock)] buffers, $in_band_count($clock) in band"
}
puts $table "style cell #383838 fill other cells"
puts $table "style pass #e6194b fill pass-through cells"
puts $table [format "style band #e0e0e0 band band of %.0f%% of them" [expr {100.0 * $band_share}]]
puts $table [join $styles \n]
puts $table "style macro #c0c0c0 frame macros"
close $table
puts "report: wrote $::env(REPORT_TEXT) and $::env(REPORT_TABLE)"
