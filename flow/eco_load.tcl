# Routed ECO database from the spliced DEF

source $::env(FLOW_DIR)/setup.tcl
read_libraries
read_physical_libraries
read_def $::env(ECO_LOAD_DEF)
source $::platform_dir/setRC.tcl

# Restore what the DEF does not carry: the routing layers, and dont_touch on the spare gates, their ties and tie nets
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set kept 0
foreach inst [[design_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] != $spare_flop_master} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [[design_block] getNets] {
  if {[string match $spare_prefix*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco load: dont_touch on $kept spare gates and ties"

# Count what the router must still see
set unrouted 0
foreach net [[design_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] == "NULL"} {
    incr unrouted
  }
}
puts "eco load: $unrouted signal nets without wiring"
if {$unrouted > 0} {
  error "eco load: $unrouted signal nets without wiring"
}
check_placement -verbose -report_file_name $report_dir/eco_load_placement.rpt
save_stage 5_2_eco
