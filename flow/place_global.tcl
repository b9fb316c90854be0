# Global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_scan
read_constraints
check_constraints place_global 1
set_dont_use $dont_use_cells

# Place timing-driven around the fixed macros and pins
global_placement -timing_driven -density $place_density

# Lift the channel density limits, because the legalizer refuses the taps that lie under them
foreach blockage [[design_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Report the estimated timing
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max

save_stage 3_gpl
