# Top constraints around the block's model

# Clocks
create_clock -name core_clk -period $::block_period(core_clk) [get_ports core_clk]
create_clock -name ppi_clk -period $::block_period(ppi_clk) [get_ports ppi_clk]
create_clock -name reg_clk -period $::block_period(reg_clk) [get_ports reg_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -setup 107 [get_clocks ppi_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group core_clk -group ppi_clk -group reg_clk

# Propagate the clocks. With an ideal clock the timer takes the model's clock tree delay out of every arc, which
# already holds it.
set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 4 [all_outputs]

# Derate the model's clock-to-output arcs by the block's 5%, which its checks already carry
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Count the budgets from the mean register arrival, since the model's arcs start at the clock pin
set core_mean $::block_mean(core_clk)
set register_mean $::block_mean(reg_clk)

# Composer stream
set composer_inputs [get_ports {cmp_data[*] cmp_link cmp_last cmp_valid}]
set_input_delay -clock core_clk -max [expr {444 + $core_mean}] $composer_inputs
set_input_delay -clock core_clk -min $core_mean $composer_inputs
set_output_delay -clock core_clk -max [expr {444 - $core_mean}] [get_ports {cmp_ready[*]}]
set_output_delay -clock core_clk -min [expr {-$core_mean}] [get_ports {cmp_ready[*]}]

# Pass-through
set pass_inputs [get_ports {isp_data[*] isp_be[*] isp_valid fab_ready}]
set pass_outputs [get_ports {fab_data[*] fab_be[*] fab_valid isp_ready}]
set_input_delay -clock core_clk -max [expr {556 + $core_mean}] $pass_inputs
set_input_delay -clock core_clk -min $core_mean $pass_inputs
set_output_delay -clock core_clk -max [expr {556 - $core_mean}] $pass_outputs
set_output_delay -clock core_clk -min [expr {-$core_mean}] $pass_outputs

# PPI links, from the ppi_clk pin
set link_outputs [get_ports {ppi0_data[*] ppi0_byte_valid[*] ppi0_hs_req ppi0_clk_req
  ppi1_data[*] ppi1_byte_valid[*] ppi1_hs_req ppi1_clk_req}]
set_input_delay -clock ppi_clk -max 1600 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_input_delay -clock ppi_clk -min 0 [get_ports {ppi0_hs_ready ppi1_hs_ready}]
set_output_delay -clock ppi_clk -max 1600 $link_outputs
set_output_delay -clock ppi_clk -min 0 $link_outputs

# Register port
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] csr_irq}]
set_input_delay -clock reg_clk -max [expr {3500 + $register_mean}] $register_inputs
set_input_delay -clock reg_clk -min $register_mean $register_inputs
set_output_delay -clock reg_clk -max [expr {3500 - $register_mean}] $register_outputs
set_output_delay -clock reg_clk -min [expr {-$register_mean}] $register_outputs
