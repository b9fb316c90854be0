# Top layout around the block's abstract

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out $::env(TOP_OUTPUT)
set instance_name $::env(TOP_INSTANCE)

# Read the kit's technology and cells, the block's abstract and both of its models
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_LEF)
define_corners ss ff
read_liberty -corner ss $::env(TOP_MODEL_SS)
read_liberty -corner ff $::env(TOP_MODEL_FF)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_MODULE)

set db_block [ord::get_db_block]
set inst [$db_block findInst $instance_name]
set master [$inst getMaster]
set units [$db_block getDbUnitsPerMicron]
proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Make the die a margin larger than the block on every side. The margin is a whole number of rows, sites and tracks
# of every layer, so that the block's pins stay on the top's tracks.
set margin $::env(TOP_MARGIN)
set width [expr {[microns [$master getWidth]] + 2 * $margin}]
set height [expr {[microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "top: die %.3f x %.3f um, block %s at (%.3f, %.3f)" $width $height [$master getName] $margin $margin]

# Place the block
$inst setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$inst setPlacementStatus FIRM

# Place each top pin on the die edge straight out from the block pin of the same net
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set placed 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [$inst findITerm [$mterm getName]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "top: block pin [$mterm getName] is on no net"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "top: net [$net getName] of block pin [$mterm getName] reaches [llength $bterms] top pins"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "top: block pin [$mterm getName] has [llength $shapes] shapes"
  }
  set box [lindex $shapes 0]
  set layer [[$box getTechLayer] getName]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  set size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set gaps [dict create west $x east [expr {$block_width - $x}] south $y north [expr {$block_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    west { set location [list [expr {[lindex $size 0] / 2}] [expr {$margin + $y}]] }
    east { set location [list [expr {$width - [lindex $size 0] / 2}] [expr {$margin + $y}]] }
    south { set location [list [expr {$margin + $x}] [expr {[lindex $size 1] / 2}]] }
    north { set location [list [expr {$margin + $x}] [expr {$height - [lindex $size 1] / 2}]] }
  }
  if {[dict get $gaps $side] > [lindex $size [expr {$side in {west east} ? 0 : 1}]]} {
    puts "top: block pin [$mterm getName] stands [format %.3f [dict get $gaps $side]] um inside the $side edge"
  }
  place_pin -pin_name [[lindex $bterms 0] getName] -layer $layer -location $location -pin_size $size
  incr placed
}
puts "top: placed $placed top pins opposite their block pins"

# Check the placement and find the access points of the block's pins
check_placement -verbose
puts "top: placement legal"
set stopped {}
if {[catch {pin_access} message]} {
  lappend stopped "pin access ($message)"
} else {
  puts "top: pin access found for the block's pins"
}

# Route the top's nets
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7
file delete -force $out/route_drc.rpt
if {[catch {global_route -guide_file $out/top.guide -congestion_report_file $out/congestion.rpt} message]} {
  lappend stopped "global routing ($message)"
} else {
  puts "top: global routing done without overflow"
}
if {[catch {detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 8} message]} {
  lappend stopped "detailed routing ($message)"
}
write_def $out/top.def

# See a wire of each net overlap both its block pin and its top pin
proc overlaps {a b} {
  expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}
set unreached {}
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set bterm [lindex [$net getBTerms] 0]
  if {$wire eq "NULL" || ![overlaps [$wire getBBox] [$iterm getBBox]] || ![overlaps [$wire getBBox] [$bterm getBBox]]} {
    lappend unreached [[$iterm getMTerm] getName]
  }
}

# Count the router's violations
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "top: $placed nets, [llength $unreached] block pins not reached, $violations routing violations"
foreach step $stopped {
  puts "top: stopped in $step"
}
foreach pin [lrange $unreached 0 19] {
  puts "top: block pin $pin is not reached"
}
if {[llength $stopped] || [llength $unreached] || $violations} {
  error "top: the top's wires do not reach every block pin cleanly"
}
puts "top: a wire joins every block pin to its top pin"
