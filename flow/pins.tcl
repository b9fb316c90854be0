# Pin placement by edge

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_1_floorplan

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc pin_region {edge begin end} {
  return [format "%s:%.3f-%.3f" $edge $begin $end]
}

proc constrain_pins {patterns edge begin end} {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region [pin_region $edge $begin $end]
  set label [expr {[llength $patterns] > 3 ? "[lrange $patterns 0 1] and [expr {[llength $patterns] - 2}] more" : $patterns}]
  puts [format "pins: %4d on %-6s %8.3f to %8.3f  %s" [llength $names] $edge $begin $end $label]
}

proc macro_box {master_name} {
  set boxes {}
  foreach inst [[design_block] getInsts] {
    if {[[$inst getMaster] getName] == $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $boxes]
}

set die [[design_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set center_x [expr {$die_width / 2.0}]
set pin_pitch [expr {$pin_min_tracks * [microns [[[[ord::get_db] getTech] findLayer $pin_layer_horizontal] getPitch]]}]

# Find the macro edges that bound the pin regions
set banks [macro_box $bank_master]
set dcs_west [lindex [macro_box $dcs_queue_master] 0]
set dcs_east [lindex [macro_box $dcs_queue_master] end]
set rect_queue [lindex [macro_box $rect_queue_master] 0]
set dcs_top [expr {[lindex $dcs_west 3] + $macro_halo}]

# Place the composer stream on the north edge over the two middle pin channels, where its input register sits
set channel_1 [list [lindex $banks 2 2] [lindex $banks 3 0]]
set channel_2 [list [lindex $banks 4 2] [lindex $banks 5 0]]
set lower_half {}
set upper_half {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend lower_half "cmp_data\[$bit\]"
  lappend upper_half "cmp_data\[[expr {$bit + 64}]\]"
}
constrain_pins [concat $lower_half {cmp_link cmp_valid}] top {*}$channel_1
constrain_pins [concat $upper_half {cmp_last cmp_ready*}] top {*}$channel_2

# Bring the core clock and reset in at the middle of the north edge, next to the SRAM clock pins
constrain_pins {core_clk} top [expr {$center_x - 1.0}] [expr {$center_x + 1.0}]
constrain_pins {core_rst_n} top [expr {$center_x + 1.0}] [expr {$center_x + 4.0}]

# Place link 0 in the west half and link 1 mirrored in the east half of the south edge, with TE and the byte clock between them
set link_center [expr {$die_width / 4.0}]
constrain_pins {ppi0_*} bottom [expr {$link_center - $link_pin_span / 2.0}] [expr {$link_center + $link_pin_span / 2.0}]
constrain_pins {ppi1_*} bottom [expr {$die_width - $link_center - $link_pin_span / 2.0}] [expr {$die_width - $link_center + $link_pin_span / 2.0}]
constrain_pins {te0} bottom [expr {$center_x - 8.0}] [expr {$center_x - 4.0}]
constrain_pins {ppi_clk} bottom [expr {$center_x - 1.0}] [expr {$center_x + 1.0}]
constrain_pins {ppi_rst_n} bottom [expr {$center_x + 1.0}] [expr {$center_x + 4.0}]
constrain_pins {te1} bottom [expr {$center_x + 4.0}] [expr {$center_x + 8.0}]

# Pass the ISP bus in on the west edge and out on the east edge, just above the DCS queues
set bus_span [expr {1.5 * $pin_pitch * [llength [port_names {isp_*}]]}]
constrain_pins {isp_*} left $dcs_top [expr {$dcs_top + $bus_span}]
constrain_pins {fab_*} right $dcs_top [expr {$dcs_top + $bus_span}]

# Place the test pins and the pass-through reset on the west edge above the ISP bus
constrain_pins {scan_* test_mode pt_rst_n} left [expr {$dcs_top + $bus_span + 2.0}] [expr {$die_height - 4.0}]

# Place the register port, its clock and reset on the east edge between the bus and the rectangle queue
constrain_pins {csr_* reg_clk reg_rst_n} right [expr {$dcs_top + $bus_span + 2.0}] [expr {[lindex $rect_queue 1] - $macro_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_tracks -min_distance_in_tracks

# Mirror the link 1 pins onto the link 0 pins about the middle of the die, so that both links are built alike
foreach name [port_names {ppi0_*}] {
  set box [[lindex [[[design_block] findBTerm $name] getBPins] 0] getBBox]
  set x [expr {$die_width - [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_pin -pin_name [string replace $name 3 3 1] -layer $pin_layer_vertical -location [list $x 0.0] -force_to_die_boundary
}
puts "pins: ppi1_* mirrored onto ppi0_*"

save_stage 2_2_pins
