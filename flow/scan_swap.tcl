# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_floorplan

set block [design_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage, with its enable on SE
set swapped 0
array set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      incr kept($master_name)
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    incr kept($master_name)
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
foreach master_name [lsort [array names kept]] {
  set master [$db findMaster $master_name]
  set reason [expr {[$master findMTerm RESETN] != "NULL" || [$master findMTerm SETN] != "NULL" ? "asynchronous reset" : "no scan twin"}]
  puts "scan: $kept($master_name) $master_name kept, $reason"
}
global_connect

save_stage 3_scan
