// Port dump of the virus run
`verilator_config

// Trace the ports of the design alone
tracing_off -scope "power_top*"
tracing_on -scope "power_top.bench.dut.core_clk"
tracing_on -scope "power_top.bench.dut.core_rst_n"
tracing_on -scope "power_top.bench.dut.pt_rst_n"
tracing_on -scope "power_top.bench.dut.ppi_clk"
tracing_on -scope "power_top.bench.dut.ppi_rst_n"
tracing_on -scope "power_top.bench.dut.reg_clk"
tracing_on -scope "power_top.bench.dut.reg_rst_n"
tracing_on -scope "power_top.bench.dut.cmp_data"
tracing_on -scope "power_top.bench.dut.cmp_link"
tracing_on -scope "power_top.bench.dut.cmp_last"
tracing_on -scope "power_top.bench.dut.cmp_valid"
tracing_on -scope "power_top.bench.dut.cmp_ready"
tracing_on -scope "power_top.bench.dut.isp_data"
tracing_on -scope "power_top.bench.dut.isp_be"
tracing_on -scope "power_top.bench.dut.isp_valid"
tracing_on -scope "power_top.bench.dut.isp_ready"
tracing_on -scope "power_top.bench.dut.fab_data"
tracing_on -scope "power_top.bench.dut.fab_be"
tracing_on -scope "power_top.bench.dut.fab_valid"
tracing_on -scope "power_top.bench.dut.fab_ready"
tracing_on -scope "power_top.bench.dut.ppi0_data"
tracing_on -scope "power_top.bench.dut.ppi0_byte_valid"
tracing_on -scope "power_top.bench.dut.ppi0_hs_req"
tracing_on -scope "power_top.bench.dut.ppi0_hs_ready"
tracing_on -scope "power_top.bench.dut.ppi0_clk_req"
tracing_on -scope "power_top.bench.dut.ppi1_data"
tracing_on -scope "power_top.bench.dut.ppi1_byte_valid"
tracing_on -scope "power_top.bench.dut.ppi1_hs_req"
tracing_on -scope "power_top.bench.dut.ppi1_hs_ready"
tracing_on -scope "power_top.bench.dut.ppi1_clk_req"
tracing_on -scope "power_top.bench.dut.te0"
tracing_on -scope "power_top.bench.dut.te1"
tracing_on -scope "power_top.bench.dut.csr_req"
tracing_on -scope "power_top.bench.dut.csr_write"
tracing_on -scope "power_top.bench.dut.csr_addr"
tracing_on -scope "power_top.bench.dut.csr_wdata"
tracing_on -scope "power_top.bench.dut.csr_ack"
tracing_on -scope "power_top.bench.dut.csr_rdata"
tracing_on -scope "power_top.bench.dut.csr_irq"
tracing_on -scope "power_top.bench.dut.scan_en"
tracing_on -scope "power_top.bench.dut.test_mode"
tracing_on -scope "power_top.bench.dut.scan_in"
tracing_on -scope "power_top.bench.dut.scan_out"
