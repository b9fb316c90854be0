# Functional mode constraints

# Clocks
# The core runs at 900 MHz unless a speed grade's constraints set its period first.
if {![info exists core_period]} {
    set core_period 1111
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ppi_clk -period 3555 [get_ports ppi_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 107 [get_clocks ppi_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Hold scan enable and test mode at 0, as functional operation requires. The layout flow sets free_test_pins and leaves them free, so that repair also sees the shift paths.
if {![info exists free_test_pins]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# Composer stream
set composer_inputs [get_ports {cmp_data[*] cmp_link cmp_last cmp_valid}]
set_input_delay {*}$core -max 444 $composer_inputs
set_input_delay {*}$core -min 0 $composer_inputs
set_output_delay {*}$core -max 444 [get_ports {cmp_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmp_ready[*]}]

# Pass-through in, west edge
set_input_delay {*}$core -max 556 [get_ports {isp_data[*] isp_be[*] isp_valid}]
set_input_delay {*}$core -min 0 [get_ports {isp_data[*] isp_be[*] isp_valid}]
set_output_delay {*}$core -max 556 [get_ports isp_ready]
set_output_delay {*}$core -min 0 [get_ports isp_ready]

# Pass-through out, east edge
set_input_delay {*}$core -max 556 [get_ports fab_ready]
set_input_delay {*}$core -min 0 [get_ports fab_ready]
set_output_delay {*}$core -max 556 [get_ports {fab_data[*] fab_be[*] fab_valid}]
set_output_delay {*}$core -min 0 [get_ports {fab_data[*] fab_be[*] fab_valid}]

# PPI links, against the ppi_clk pin since the PHY samples with its own clock
set link_outputs [get_ports {ppi0_data[*] ppi0_byte_valid[*] ppi0_hs_req ppi0_clk_req ppi1_data[*] ppi1_byte_valid[*] ppi1_hs_req ppi1_clk_req}]
set_input_delay -clock ppi_clk -max 1600 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_input_delay -clock ppi_clk -min 0 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_output_delay -clock ppi_clk -max 1600 $link_outputs
set_output_delay -clock ppi_clk -min 0 $link_outputs

# Register port
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] csr_irq}]
set_input_delay {*}$register -max 3500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 3500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Asynchronous inputs
# TE enters through a two-flop synchronizer in each tracker, so its pin-to-flop path is bounded by one core period and has no hold check. The TE-to-decision latency counts on that bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {te0 te1}]
set_false_path -hold -from [get_ports {te0 te1}]

# Resets assert asynchronously and are released through a reset synchronizer in their domain, so one core period bounds each reset pin's paths, with no hold check.
set resets [get_ports {core_rst_n pt_rst_n ppi_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan ports
# Functional mode deselects the chains, so the scan ports carry nothing here and are timed in the shift mode. Once a chain reaches them, one core period bounds them.
proc reaches_cells {pins} {
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            return 1
        }
    }
    return 0
}
foreach port [get_ports {scan_in[*]}] {
    if {[reaches_cells [get_fanout -from $port -endpoints_only -flat]]} {
        set_max_delay $core_period -ignore_clock_latency -from $port
    }
}
foreach port [get_ports {scan_out[*]}] {
    if {[reaches_cells [get_fanin -to $port -startpoints_only -flat]]} {
        set_max_delay $core_period -ignore_clock_latency -to $port
    }
}

# Test pins, where layout leaves them free
if {[info exists free_test_pins]} {
    set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
    set_input_delay {*}$core -max 0 $test_inputs
    set_input_delay {*}$core -min 0 $test_inputs
    set_output_delay {*}$core -max 0 [get_ports {scan_out[*]}]
    set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
    # The test pins settle while the clocks are stopped, so they are timed for setup alone.
    set_false_path -hold -from $test_inputs
    # Test mode passes the resets to the outputs that they gate, which the receiver takes as a reset and not as a transfer.
    set reset_gated_outputs [get_ports {cmp_ready[*] isp_ready fab_valid ppi0_hs_req ppi0_clk_req ppi1_hs_req ppi1_clk_req csr_ack csr_irq}]
    set_false_path -from [get_ports test_mode] -to $reset_gated_outputs
}

# Clock crossings
# The three clocks are asynchronous. Each crossing is a two-flop synchronizer, or words that a synchronized handshake or Gray pointer holds still while they are read, so one core period bounds it in place of a timed path, and it has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ppi_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ppi_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ppi_clk]
set_false_path -hold -from [get_clocks ppi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
