# Tool commands

# Thread counts are pinned so that every run repeats exactly
THREADS ?= 8

# Synthesis: $(SYNTH) TOP SDC OUTPUT_FOLDER THREADS SOURCES..
# A speed grade may ask for more effort (low, medium, high or max); empty keeps the default
SYNTH_EFFORT ?=
SYNTH = SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl
SYNTH_THREADS = $(THREADS)

# Place and route: $(PNR) SCRIPT
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation: $(SIM) FILES.. --top BENCH, and $(SIM_VERILATE) with Verilator's options
SIM = poppy sim --threads $(THREADS)
SIM_VERILATE = poppy verilate

# Equivalence: $(EQUIV) -top TOP -netlist NETLIST -hints STAGES -work FOLDER SOURCES..
EQUIV_CLOCKS = core_clk ppi_clk reg_clk
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED = scan_out
EQUIV_BUDGET = 3600
EQUIV = tclsh tools/equiv.tcl -threads $(THREADS) -budget $(EQUIV_BUDGET) -clocks "$(EQUIV_CLOCKS)" -constants "$(EQUIV_CONSTANTS)" -remove "$(EQUIV_REMOVED)"
