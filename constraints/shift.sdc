# Scan shift mode constraints

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ppi_clk -period 10000 [get_ports ppi_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift with scan enable and test mode at 1, so that every flop takes its scan input and the resets come straight from their pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set link [at_mean_arrival ppi_clk]
set register [at_mean_arrival reg_clk]

# Scan chains
# The layout flow shares the chains out among the clock domains by flop count, and no chain crosses a domain, so each scan port is timed against the clock of the flop that it meets. A port of a chain that is not stitched yet meets no flop and gets no delay.
proc chain_clock {pins} {
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
            foreach clock [get_property $clock_pin clocks] {
                return [get_name $clock]
            }
        }
    }
    return ""
}
set budgets [dict create core_clk $core ppi_clk $link reg_clk $register]
foreach port [get_ports {scan_in[*]}] {
    set clock [chain_clock [get_fanout -from $port -endpoints_only -flat]]
    if {$clock ne ""} {
        set_input_delay {*}[dict get $budgets $clock] -max 2000 $port
        set_input_delay {*}[dict get $budgets $clock] -min 0 $port
    }
}
foreach port [get_ports {scan_out[*]}] {
    set clock [chain_clock [get_fanin -to $port -startpoints_only -flat]]
    if {$clock ne ""} {
        set_output_delay {*}[dict get $budgets $clock] -max 2000 $port
        set_output_delay {*}[dict get $budgets $clock] -min 0 $port
    }
}

# Composer stream and pass-through
set core_inputs [get_ports {cmp_data[*] cmp_link cmp_last cmp_valid isp_data[*] isp_be[*] isp_valid fab_ready}]
set core_outputs [get_ports {cmp_ready[*] isp_ready fab_data[*] fab_be[*] fab_valid}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PPI links
set link_outputs [get_ports {ppi0_data[*] ppi0_byte_valid[*] ppi0_hs_req ppi0_clk_req ppi1_data[*] ppi1_byte_valid[*] ppi1_hs_req ppi1_clk_req}]
set_input_delay {*}$link -max 2000 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_input_delay {*}$link -min 0 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_output_delay {*}$link -max 2000 $link_outputs
set_output_delay {*}$link -min 0 $link_outputs

# Register port
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] csr_irq}]
set_input_delay {*}$register -max 2000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Asynchronous inputs
# The bounds below are one functional core period, 1111 ps unless a speed grade's constraints set it first.
if {![info exists core_period]} {
    set core_period 1111
}
# TE enters through a two-flop synchronizer in each tracker, so its pin-to-flop path is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {te0 te1}]
set_false_path -hold -from [get_ports {te0 te1}]

# The resets reach their registers straight from the pins in test mode and stay inactive while the chains shift. One core period bounds them, as in functional mode, and they have no hold check.
set resets [get_ports {core_rst_n pt_rst_n ppi_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# A reset reaches the ready, valid, acknowledge and request outputs that it gates without a clock, and the receiver takes that edge as a reset, not as a transfer, so these paths are not held to the port budgets.
set reset_gated_outputs [get_ports {cmp_ready[*] isp_ready fab_valid ppi0_hs_req ppi0_clk_req ppi1_hs_req ppi1_clk_req csr_ack csr_irq}]
set_false_path -from $resets -to $reset_gated_outputs

# Clock crossings
# The tester drives the three clock pins from separate channels, so the clocks stay unrelated in shift too. Each crossing is bounded by one core period, as in functional mode, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ppi_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ppi_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ppi_clk]
set_false_path -hold -from [get_clocks ppi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
