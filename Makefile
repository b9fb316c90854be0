# Cocoara-DSI build

include tools/tools.mk

TOP = cocoara_dsi
RTL = $(sort $(wildcard rtl/*.v))
SIM_MODELS = $(sort $(wildcard sim/*.v))
SIGNOFF_CONFIG = signoff/$(TOP).toml
SYNTH_DIR = build/synth
SYNTH_SDC = constraints/func.sdc
SYNTH_SDC_FILES = $(SYNTH_SDC)
DESIGN_NETLIST = $(SYNTH_DIR)/$(TOP).v

include flow/flow.mk
include flow/views.mk
include flow/reports.mk
include tests/checks.mk
include tests/power.mk
include eco/te_edge/te_edge.mk
include grades/1ghz/grade.mk
include eco/update_done/update_done.mk
include derivatives/compact/compact.mk
include derivatives/compact_lp/compact_lp.mk
include tests/top/top.mk

.PHONY: all ci lint bumps te-latency layout equivalence-final bench unit model-test synth place-global place check-floorplan equivalence \
  signoff-function signoff-early signoff released-check signoff-run own-checks clean always

.DEFAULT_GOAL := all

all: layout te-edge-layout grade-layout update-done-layout compact-layout compact-lp-layout

ci:
	scripts/ci.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH --top-module $(TOP) $(RTL) $(SIM_MODELS)

# Run the testbench and the unit tests in Verilator
bench:
	tests/run_bench.sh

unit:
	tests/unit/infra/run.sh
	tests/unit/scheduler/run.sh
	tests/unit/packetizer/run.sh
	tests/unit/dcs_queue/run.sh

# Check the reference model against its own known values
model-test:
	python3 model/test_model.py

# Synthesize when the sources or constraints change in content
$(SYNTH_DIR)/inputs.sum: $(RTL) $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk always
	@mkdir -p $(@D)
	@{ sha256sum $(RTL) $(SYNTH_SDC_FILES) tools/synth.tcl tools/tools.mk; echo "$(SYNTH)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DESIGN_NETLIST): $(SYNTH_DIR)/inputs.sum
	@echo "synthesis: $(TOP)"
	$(SYNTH) $(TOP) $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 "cells" $(SYNTH_DIR)/cells.rpt

$(SYNTH_DIR)/registers.tsv: $(DESIGN_NETLIST) ;

synth: $(DESIGN_NETLIST)

# Layout through global placement with stitched chains, and through detailed placement
place-global: layout-stitch

place: layout-place layout-picture

# Layout through routing, the final database, the GDS and its picture
layout: layout-final

# Keep the committed bump list equal to the one the grid step writes
signoff/$(TOP).bumps.toml: $(LAYOUT_DIR)/2_floorplan.odb
	cp $(LAYOUT_DIR)/$(TOP).bumps.toml $@

bumps: signoff/$(TOP).bumps.toml

check-floorplan: layout-check layout-check-fault

# Prove the netlist after stitching, and the final one, equal to the RTL
EQUIV_WORK ?= build/eq

equivalence: $(LAYOUT_DIR)/3_stitch.odb
	$(EQUIV) -top $(TOP) -netlist $(abspath $(LAYOUT_DIR)/3_stitch.v) -hints $(abspath $(SYNTH_DIR)/stages) \
	  -work $(EQUIV_WORK) $(abspath $(RTL))

equivalence-final: $(LAYOUT_DIR)/6_final.odb
	$(EQUIV) -top $(TOP) -netlist $(abspath $(LAYOUT_DIR)/6_final.v) -hints $(abspath $(SYNTH_DIR)/stages) \
	  -work build/eq_final $(abspath $(RTL))

# Check the TE pin to decision latency
te-latency:
	tests/te_latency/run.sh
	tests/te_latency/run.sh --fault

# Sign-off runs, each with its own output folder
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function

signoff-early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out build/signoff_early

# The whole sign-off runs of release 1.0, of its TE edge ECO, of the 1 GHz grade, of its update-done ECO and of the
# two compact derivatives, the project's own checks on the six final layouts and the power recovery of release 3.1,
# which make -j2 runs side by side. The released databases must first equal the signed-off ones.
SIGNOFF_FLAGS ?=

signoff: released-check signoff-run own-checks te-edge-signoff-run te-edge-own-checks grade-signoff-run grade-own-checks \
  update-done-signoff-run update-done-own-checks update-done-top compact-signoff-run compact-own-checks compact-top \
  compact-lp-signoff-run compact-lp-own-checks compact-lp-top compact-lp-power-recovery compact-lp-trace-compare \
  compact-lp-enables-proof

released-check: layout te-edge-layout grade-layout update-done-layout compact-layout
	scripts/released_check.sh
	scripts/released_check.sh --fault

signoff-run: layout views | released-check
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full $(SIGNOFF_FLAGS)

own-checks: layout
	$(MAKE) scan-shift SCAN_NETLIST=$(LAYOUT_DIR)/6_final.v
	$(MAKE) slvt-share SLVT_INPUT=$(LAYOUT_DIR)/6_final.def
	$(MAKE) reset-x reset-crossing te-latency check-floorplan layout-check-placed equivalence-final power-ratio
	$(MAKE) ir-map
	@echo "own checks: every check passed"

clean:
	rm -rf build/*

always:
