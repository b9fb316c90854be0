# Units of the placed cells

source $::env(FLOW_DIR)/report_common.tcl
set block [open_layout $::env(REPORT_LAYOUT)]

# Sort the cells into units and buffer kinds
set clocks [trace_clocks $block]
assign_units $block
set styles {
  pass       #e6194b fill  {pass-through}
  fill       #4363d8 fill  {line fill, banks}
  sched      #f58231 fill  {scheduler, queue, TE}
  link0_core #3cb44b fill  {link 0 core side}
  link0_ppi  #bfef45 fill  {link 0 PPI side}
  link1_core #911eb4 fill  {link 1 core side}
  link1_ppi  #f032e6 fill  {link 1 PPI side}
  csr        #42d4f4 fill  {registers, bridge}
  clock      #ffffff fill  {clock-tree buffers}
  hold       #ffe119 fill  {hold buffers}
  repair     #9a6324 fill  {repair buffers}
  other      #808080 fill  {other cells}
  macro      #c0c0c0 frame {macros}
}

# Write the shapes for drawing
set table [open_output $::env(REPORT_TABLE)]
set die [$block getDieArea]
puts $table [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $table "title [layout_label $::env(REPORT_LAYOUT)], cells by unit"
foreach {class colour mode label} $styles {
  puts $table "style $class $colour $mode $label"
  set count($class) 0
}
foreach inst [$block getInsts] {
  set kind [inst_kind $inst]
  if {$kind == "physical"} {
    continue
  }
  set class [expr {$kind == "macro" ? "macro" : [drawn_class $inst]}]
  set box [$inst getBBox]
  puts $table [format "box %s %.3f %.3f %.3f %.3f" $class [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
  incr count($class)
}
close $table

# Report the counts, and stop if a unit has no cells named for it
puts [format "%-12s %7s %7s  %s" class named cells label]
set empty {}
foreach {class colour mode label} $styles {
  if {$class in {clock hold repair other macro}} {
    puts [format "%-12s %7s %7d  %s" $class - $count($class) $label]
    continue
  }
  set named [expr {[info exists named_count($class)] ? $named_count($class) : 0}]
  puts [format "%-12s %7d %7d  %s" $class $named $count($class) $label]
  if {$named == 0} {
    lappend empty $class
  }
}
if {[llength $empty] > 0} {
  report_fail "no cells named for [join $empty {, }]"
}
puts "report: wrote $::env(REPORT_TABLE)"
