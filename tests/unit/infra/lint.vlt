`verilator_config
// The simulation models of the macros and of the clock gate are not ours to change.
lint_off -rule DECLFILENAME -file "*sim/*"
lint_off -rule LATCH -file "*sim/*"
// The register file decodes word addresses, so byte address bits 1:0 are left unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/csr_regs.v" -match "*'addr'*"
// Scan chains are stitched in the layout flow, so scan_in has no reader in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cocoara_dsi.v" -match "*'scan_in'*"
