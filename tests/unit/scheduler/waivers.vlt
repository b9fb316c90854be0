`verilator_config
// Cell models are not project RTL
lint_off -rule DECLFILENAME -file "*sim/*"
lint_off -rule LATCH -file "*sim/*"
