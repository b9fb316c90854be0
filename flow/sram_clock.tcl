# SRAM clock arrival and slack at one corner

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(TIMING_CORNER)
open_corner_stage 6_final $corner
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
read_spef -corner $corner $layout_dir/6_final.spef

# Worst slack of the paths through a set of pins, on one side
proc worst_through {side direction pins} {
  set paths [find_timing_paths -$direction $pins -path_delay $side]
  if {[llength $paths] == 0} {
    error "sram clock: no $side paths $direction the pins"
  }
  return [get_property [lindex $paths 0] slack]
}

# Report each SRAM's clock against the register mean, with the slack of its write and read paths
set mean [mean_clock_arrival core_clk $corner]
puts [format "sram clock: %s corner, core_clk register mean %.1f ps" $corner $mean]
puts [format "sram clock: %-44s %8s %8s %9s %9s %9s %9s" SRAM arrival lead "in setup" "in hold" "out setup" "out hold"]
foreach inst [[design_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  with_output_to_variable report {report_arrival -scene $corner -digits 2 "$name/clk"}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "sram clock: no clock arrival at $name/clk"
  }
  set arrival [expr {($early + $late) / 2.0}]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  puts [format "sram clock: %-44s %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" $name $arrival [expr {$mean - $arrival}] \
    [worst_through max to $inputs] [worst_through min to $inputs] [worst_through max from $outputs] \
    [worst_through min from $outputs]]
}
