# Release 1.1: own checks and hand-off views of the ECO layout

# Keep the including makefile's default goal
te_edge_checks_default_goal := $(.DEFAULT_GOAL)

TE_EDGE_CHECKS = $(TE_EDGE_DIR)/checks
TE_EDGE_FINAL = $(TE_EDGE_LAYOUT)/6_final
TE_EDGE_CHECK_THREADS ?= 4
TE_EDGE_CHECK_SOURCES ?= $(TE_EDGE_CHECKS)/links
TE_EDGE_CHECK_LAYOUT ?= $(TE_EDGE_FINAL).odb $(TE_EDGE_LAYOUT)/$(LAYOUT_TOP).bumps.csv
TE_EDGE_OWN_CHECKS = te-edge-scan-shift te-edge-reset-x te-edge-te-latency te-edge-slvt-share te-edge-layout-check \
  te-edge-equivalence te-edge-power-ratio te-edge-ir-map

.PHONY: te-edge-own-checks $(TE_EDGE_OWN_CHECKS) te-edge-views te-edge-views-commit

# Run every check in turn on inputs that this make has brought up to date. The checks' own makes leave the
# inputs alone, so that they never hash the sources beside another make of the same sign-off run.
te-edge-own-checks: te-edge-layout $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@for check in $(TE_EDGE_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check TE_EDGE_CHECK_SOURCES= TE_EDGE_CHECK_LAYOUT= || exit 1; \
	  echo "te_edge: $$check passed in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "te_edge own checks: every check passed"

# Stand the patched copy beside the repository's constraints, limits, scripts and tool hooks. The copy's test
# scripts run from their own root, so they find these there and write their results below $(TE_EDGE_CHECKS)/build.
$(TE_EDGE_CHECKS)/links: $(TE_EDGE_SRC)/applied.sum
	@mkdir -p $(TE_EDGE_CHECKS)/build
	@for name in $(TE_EDGE_BASE_DIRS); do ln -sfn $(abspath $(TE_EDGE_SRC))/$$name $(TE_EDGE_CHECKS)/$$name; done
	@for name in constraints signoff scripts tools; do ln -sfn $(abspath $$name) $(TE_EDGE_CHECKS)/$$name; done
	@touch $@

# Take release 1.0's bumps, once the ECO is seen to have left the grid as it was
$(TE_EDGE_LAYOUT)/$(LAYOUT_TOP).bumps.csv: $(LAYOUT_DIR)/6_final.def $(TE_EDGE_FINAL).def
	@old=$$(awk '/^SPECIALNETS/,/^END SPECIALNETS/' $(LAYOUT_DIR)/6_final.def | sha256sum); \
	new=$$(awk '/^SPECIALNETS/,/^END SPECIALNETS/' $(TE_EDGE_FINAL).def | sha256sum); \
	if ! grep -q '^SPECIALNETS' $(TE_EDGE_FINAL).def || [ "$$old" != "$$new" ]; then \
	  echo "te_edge: the grid of $(TE_EDGE_FINAL).def differs from release 1.0's, so its bumps do not apply"; exit 1; \
	fi
	cp $(LAYOUT_DIR)/$(LAYOUT_TOP).bumps.csv $@

# Shift a pattern through every chain of the ECO netlist, then see a broken link fail
te-edge-scan-shift: $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: scan shift through the chains of $(TE_EDGE_FINAL).v"
	$(TE_EDGE_CHECKS)/tests/scan/run.sh --netlist $(abspath $(TE_EDGE_FINAL).v) \
	  --chains $(abspath $(TE_EDGE_LAYOUT)/scan_chains.txt)
	$(TE_EDGE_CHECKS)/tests/scan/run.sh --netlist $(abspath $(TE_EDGE_FINAL).v) \
	  --chains $(abspath $(TE_EDGE_LAYOUT)/scan_chains.txt) --fault

# Reset the patched RTL from an unknown state, then see a missing core reset fail
te-edge-reset-x: $(TE_EDGE_CHECK_SOURCES)
	@echo "te_edge: four-state reset of the patched RTL"
	$(TE_EDGE_CHECKS)/tests/reset_x/run.sh
	$(TE_EDGE_CHECKS)/tests/reset_x/run.sh --fault

# Time both TE edges of both links on the ECO netlist, then see a limit of 3 cycles fail
te-edge-te-latency: $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: TE pin to decision latency on $(TE_EDGE_FINAL).v"
	$(TE_EDGE_CHECKS)/tests/te_latency/run.sh --netlist $(abspath $(TE_EDGE_FINAL).v)
	$(TE_EDGE_CHECKS)/tests/te_latency/run.sh --netlist $(abspath $(TE_EDGE_FINAL).v) --fault

# Hold SLVT to its share of the ECO's cells, then see a generated placement over the limit fail
te-edge-slvt-share: $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: SLVT share of $(TE_EDGE_FINAL).def"
	cd $(TE_EDGE_CHECKS) && python3 scripts/slvt_share.py $(abspath $(TE_EDGE_FINAL).def)
	cd $(TE_EDGE_CHECKS) && python3 scripts/slvt_share.py --fault

# Hold the routed ECO database to the floorplan and scan targets, then see a turned bank fail. Every stage
# but the floorplan walks the chains and leaves the utilization, which fill cells raise, unchecked.
TE_EDGE_LAYOUT_CHECK = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) LIMITS_FILE=$(abspath $(LIMITS_FILE)) \
  CHECK_DB=$(TE_EDGE_FINAL).odb CHECK_STAGE=placed $(PNR) flow/check_floorplan.tcl

te-edge-layout-check: private THREADS = $(TE_EDGE_CHECK_THREADS)
te-edge-layout-check: $(TE_EDGE_CHECK_LAYOUT)
	@mkdir -p $(TE_EDGE_LAYOUT)/logs
	@echo "te_edge: floorplan and scan check of $(TE_EDGE_FINAL).odb"
	@$(TE_EDGE_LAYOUT_CHECK) > $(TE_EDGE_LAYOUT)/logs/check_final.log 2>&1 \
	  || { grep -E "^(MISS|check|Error)" $(TE_EDGE_LAYOUT)/logs/check_final.log; exit 1; }
	@grep -E "^(pass|check)" $(TE_EDGE_LAYOUT)/logs/check_final.log
	@echo "te_edge: the same check with a turned bank, which must fail"
	@if CHECK_CASE=$(abspath tests/cases/layout_turned_bank.tcl) $(TE_EDGE_LAYOUT_CHECK) \
	  > $(TE_EDGE_LAYOUT)/logs/check_final_fault.log 2>&1; then \
	  echo "te_edge: the check passed a turned bank"; exit 1; \
	fi
	@grep -E "^MISS" $(TE_EDGE_LAYOUT)/logs/check_final_fault.log || { tail -n 20 $(TE_EDGE_LAYOUT)/logs/check_final_fault.log; exit 1; }
	@echo "te_edge: the check failed on the fault, as it must"

# Prove the ECO netlist equal to the patched RTL, with the hints of the patched RTL's synthesis
te-edge-equivalence: private THREADS = $(TE_EDGE_CHECK_THREADS)
te-edge-equivalence: $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: equivalence of $(TE_EDGE_FINAL).v with the patched RTL"
	$(EQUIV) -top $(TOP) -netlist $(abspath $(TE_EDGE_FINAL).v) -hints $(abspath $(TE_EDGE_SYNTH_DIR)/stages) \
	  -work $(TE_EDGE_DIR)/eq_final $$(cat $(TE_EDGE_SRC)/rtl.list)

# Hold the patched bench's virus to 1.3 times its workload on the ECO layout, then see the workload against itself fail
te-edge-power-ratio: $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: virus against sustained power on $(TE_EDGE_LAYOUT)"
	LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) $(TE_EDGE_CHECKS)/tests/power/run.sh
	@if LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) $(TE_EDGE_CHECKS)/tests/power/run.sh --fault; then \
	  echo "te_edge: power ratio, the planted fault was not caught"; exit 1; \
	fi

# Hold each rail of the ECO layout to 3% drop at 1.25 times the virus power, then see a single bump for each rail fail
te-edge-ir-map: $(TE_EDGE_CHECK_SOURCES) $(TE_EDGE_CHECK_LAYOUT)
	@echo "te_edge: IR map of $(TE_EDGE_LAYOUT) at 1.25 times the virus power"
	LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) $(TE_EDGE_CHECKS)/tests/ir/run.sh
	@if LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) $(TE_EDGE_CHECKS)/tests/ir/run.sh --fault; then \
	  echo "te_edge: IR map, the planted fault was not caught"; exit 1; \
	fi

# Hand-off views of the ECO database, with release 1.0's rules and scripts in folders of their own
TE_EDGE_VIEWS = VIEWS_LAYOUT_DIR=$(TE_EDGE_LAYOUT) VIEWS_DIR=$(TE_EDGE_DIR)/views VIEWS_COMMIT_DIR=views/te_edge

te-edge-views: $(TE_EDGE_FINAL).odb $(TE_EDGE_FINAL).gds
	@echo "te_edge: hand-off views of $(TE_EDGE_FINAL).odb in $(TE_EDGE_DIR)/views"
	@$(MAKE) --no-print-directory views $(TE_EDGE_VIEWS)

te-edge-views-commit: te-edge-views
	@$(MAKE) --no-print-directory views-commit $(TE_EDGE_VIEWS)

.DEFAULT_GOAL := $(te_edge_checks_default_goal)
