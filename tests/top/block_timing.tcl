# Block netlist timing at one corner

source [file join [file dirname [info script]] report_paths.tcl]
set corner $::env(TOP_CORNER)
set netlist $::env(BLOCK_NETLIST)

# Read the kit's libraries of the corner and those of the SRAMs that the netlist holds
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [dict get {ss SS ff FF} $corner]
foreach vt {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib $kit/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    read_liberty $lib
  }
}
set channel [open $netlist]
set instances [regexp -all -inline -line {^\s*(fakeram\w*)\s} [read $channel]]
close $channel
set macros [lsort -unique [lmap {line master} $instances { set master }]]
foreach macro $macros {
  read_liberty $kit/$macro.lib
}
puts "block: SRAM masters [join $macros {, }]"

# Link and read the parasitics
read_verilog $netlist
link_design $::env(BLOCK_TOP)
read_spef $::env(BLOCK_SPEF)

# Read the block's constraints with propagated clocks, as sign-off does. The sign-off helper places the budgets at
# the mean register arrival only where the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# Write each clock's period and mean register arrival, the origin of the port budgets at the top
set channel [open $::env(TOP_ORIGINS) w]
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
  set period [get_property [get_clocks $clock] period]
  set mean [mean_clock_arrival $clock]
  puts $channel [format "set block_period(%s) %.3f" $clock $period]
  puts $channel [format "set block_mean(%s) %.3f" $clock $mean]
  puts [format "block: %-8s period %8.1f ps, mean arrival %6.1f ps at %s" $clock $period $mean $corner]
}
close $channel

report_listed_paths $::env(TOP_PATHS) $::env(TOP_REPORT) $corner
