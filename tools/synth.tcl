# Synthesis at the slow corner

# Take the top, constraints, output folder and thread count, then the sources
lassign $argv top sdc out threads
set sources [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads
puts "synthesis: $top from [llength $sources] files with $threads threads into $out"

# Read the SS libraries with LVT first, since the first one sets the units
set platform $env(FLOW_HOME)/platforms/asap7
set kit $platform/lib/NLDM
proc kit_libraries {kit flavour} {
    list $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty {*}[kit_libraries $kit LVT]
read_liberty {*}[kit_libraries $kit SLVT]

# Read the RVT cells that the clock gate wrapper and the port drivers name
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Read the SRAM views last, since their units differ
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_128x64}
foreach macro $macros {
    read_liberty $kit/$macro.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the platform's excluded cells, DFFHQx4 (no scan twin) and RVT logic
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}

# Price SLVT at its leakage, which keeps it to a few percent of the cells on the late paths, and leave 5% of each path for what layout loses
set_layout_estimate -figures {leak_price 0.04 derate 0.05}

# Keep every register under its RTL name and polarity for the equivalence and crossing checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and the functional constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc

# Keep the instantiated clock gates, also any that is always enabled
set gates [get_cells -hierarchical -filter {ref_name == ICGx1_ASAP7_75t_R}]
puts "synthesis: keeping [llength $gates] clock gates"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build the netlist, with more effort where a speed grade's make rules ask for it
set effort {}
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) != ""} {
    set effort [list -effort $env(SYNTH_EFFORT)]
    puts "synthesis: effort $env(SYNTH_EFFORT)"
}
synthesize {*}$effort -stages $out/stages

# Write the netlist and the register record
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Write cell counts, area and timing
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types > $out/limits.rpt
puts "synthesis: wrote $out/$top.v"
