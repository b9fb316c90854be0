# Repair and detailed placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_stitch
read_constraints
check_constraints place_detail
set_dont_use $dont_use_cells

# Add spare cells where the settings ask for them
if {[info exists spare_group_cells]} {
  source $::env(FLOW_DIR)/spares.tcl
}

# A layout may buffer its inputs before the first repair and keep each input's first buffer beside its pin. Repair
# otherwise drives a long input from a buffer up to 90 um in, whose wire slows the edge at the pin beyond what the
# timing models assume. Global placement has already put a buffer on some inputs, which the port buffering passes
# over, so those buffers move to their pins.
if {[info exists buffer_inputs_first] && $buffer_inputs_first} {
  buffer_ports -inputs -buffer_cell $port_buffer
  set kept 0
  foreach bterm [[design_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setDoNotTouch 1
    incr kept
  }
  puts "place: $kept input buffers moved beside their pins and kept"
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the estimated wires, then legalize again
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/place_detail_placement.rpt

# Report the timing at the slow corner, ideal clocks on estimated wires
estimate_parasitics -placement
set timing_report $report_dir/place_detail_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_report
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set ends $report_dir/place_detail_${name}_ends.rpt
  report_checks -path_group $name -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end > $ends
  set channel [open $ends]
  set total 0.0
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  close $channel
  report_checks -path_group $name -format slack_only > $ends.worst
  set channel [open $ends.worst]
  set worst 0.0
  regexp -line "^$name\\s+(\\S+)\\s*$" [read $channel] -> worst
  close $channel
  puts [format "timing: %-8s worst slack %8.1f ps  WNS %8.1f ps  TNS %10.1f ps  %d failing ends" \
    $name $worst [expr {min(0.0, $worst)}] $total $count]
}

# Report the cells and the utilization
set block [design_block]
set cells 0
set cell_area 0.0
set slvt 0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] == "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "placement: %d cells, %.1f um2, utilization %.2f%%, SLVT %.1f%% of cells" $cells $cell_area \
  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

save_stage 3_place 1
