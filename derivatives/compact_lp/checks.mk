# Release 3.1: own checks, power recovery and hand-off views of the low-power compact derivative

# Keep the including makefile's default goal
compact_lp_checks_default_goal := $(.DEFAULT_GOAL)

# The derivative's checks run from links of their own, so that they can run beside the other releases'
COMPACT_LP_CHECKS = $(COMPACT_LP_DIR)/checks
COMPACT_LP_FINAL = $(COMPACT_LP_LAYOUT)/6_final
COMPACT_LP_PERIOD_NS = 1.111
COMPACT_LP_CHECK_THREADS ?= 4
COMPACT_LP_CHECK_SOURCES ?= $(COMPACT_LP_CHECKS)/links
COMPACT_LP_CHECK_SYNTH ?= compact-lp-synth
COMPACT_LP_CHECK_LAYOUT ?= $(COMPACT_LP_FINAL).odb $(COMPACT_LP_LAYOUT)/$(LAYOUT_TOP).bumps.csv
COMPACT_LP_CHECK_SOURCE_DIRS = $(TE_EDGE_BASE_DIRS)
COMPACT_LP_SCAN_FLAGS = $(COMPACT_SCAN_FLAGS)
COMPACT_LP_CHECK_LOGS = $(COMPACT_LP_CHECKS)/logs
COMPACT_LP_LAYOUT_FAULTS = $(COMPACT_LAYOUT_FAULTS)
COMPACT_LP_LAYOUT_CHECK_ENV = LAYOUT_SETTINGS=$(abspath $(COMPACT_LP_SETTINGS)) LIMITS_FILE=$(abspath $(COMPACT_LP_LIMITS)) \
  $(COMPACT_LP_CHECK_TARGETS)
COMPACT_LP_CHECK_ENV = LAYOUT_DIR=$(abspath $(COMPACT_LP_LAYOUT)) POWER_PERIOD_NS=$(COMPACT_LP_PERIOD_NS) \
  POWER_SDC_FILE=$(abspath $(COMPACT_FUNC_SDC)) IR_LIMITS_FILE=$(abspath $(COMPACT_LP_LIMITS))

own_checks_release := COMPACT_LP
own_checks_targets := compact-lp
own_checks_name := compact_lp
include tests/own_checks.mk

# Compare release 3.1's RTL with release 3.0's over every signal of the twelve testbench runs, then see a gate
# enable without its reset term fail. The testbench alone passes that fault.
.PHONY: compact-lp-trace-compare

compact-lp-trace-compare: compact-lp-src
	tests/trace_compare/run.sh --golden $(UPDATE_DONE_SRC) --candidate $(COMPACT_LP_SRC) \
	  --work $(COMPACT_LP_DIR)/trace_compare
	tests/trace_compare/run.sh --golden $(UPDATE_DONE_SRC) --candidate $(COMPACT_LP_SRC) \
	  --work $(COMPACT_LP_DIR)/trace_compare_fault --fault

# Prove release 3.1's RTL equal to release 3.0's with every clock gate of both read as a load enable: the rewrite
# turns each gate's register blocks into blocks on its own clock under its enable or test enable, the rewritten
# release 3.1 is synthesized without clock gates, and the netlist is proved equal to the rewritten release 3.0 RTL.
# The rewrite must refuse a gated clock that reaches anything but register blocks, and each planted fault (an enable
# without its reset term, an enable without one load term) must end the proof as not equivalent (exit 1).
COMPACT_LP_ENABLES = $(COMPACT_LP_DIR)/enables
COMPACT_LP_ENABLES_FAULTS ?= gating_reset_fault gating_enable_fault
COMPACT_LP_ENABLES_THREADS ?= 4

# $(call compact_lp_enables_proof,WORK_DIR): synthesize one rewritten copy of release 3.1 in WORK_DIR/rtl and prove it
compact_lp_enables_proof = { $(SYNTH) $(TOP) constraints/func.sdc $(1)/synth $(COMPACT_LP_ENABLES_THREADS) $(1)/rtl/*.v \
    > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }; } \
  && $(EQUIV) -top $(TOP) -netlist $(abspath $(1))/synth/$(TOP).v -hints $(abspath $(1))/synth/stages \
    -work $(1)/eq $(abspath $(COMPACT_LP_ENABLES))/release30/*.v > $(1)/eq.log 2>&1

.PHONY: compact-lp-enables-proof

compact-lp-enables-proof: private THREADS = $(COMPACT_LP_ENABLES_THREADS)
compact-lp-enables-proof: compact-lp-src
	@rm -rf $(COMPACT_LP_ENABLES)
	@mkdir -p $(COMPACT_LP_ENABLES)/release31 $(COMPACT_LP_ENABLES)/faults
	@if python3 scripts/gates_as_enables.py tests/cases/gates_as_enables_bad $(COMPACT_LP_ENABLES)/bad \
	  2> $(COMPACT_LP_ENABLES)/bad.log; then echo "compact_lp: the rewrite took a gated clock that clocks a submodule"; \
	  exit 1; fi
	@grep -q "^gates_as_enables: gated_submodule.v: gated clock data_clk of gate u_data_gate is used" \
	  $(COMPACT_LP_ENABLES)/bad.log || { cat $(COMPACT_LP_ENABLES)/bad.log; exit 1; }
	@echo "compact_lp: the rewrite refused a gated clock that clocks a submodule, as it must"
	python3 scripts/gates_as_enables.py $(UPDATE_DONE_SRC)/rtl $(COMPACT_LP_ENABLES)/release30
	python3 scripts/gates_as_enables.py $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_ENABLES)/release31/rtl
	@if $(call compact_lp_enables_proof,$(COMPACT_LP_ENABLES)/release31); then \
	  tail -n 1 $(COMPACT_LP_ENABLES)/release31/eq.log; \
	else tail -n 20 $(COMPACT_LP_ENABLES)/release31/eq.log; echo "compact_lp: gates as enables, not proved"; exit 1; fi
	@for fault in $(COMPACT_LP_ENABLES_FAULTS); do \
	  work=$(COMPACT_LP_ENABLES)/faults/$$fault; mkdir -p $$work; cp -r $(COMPACT_LP_SRC) $$work/src; \
	  patch -p1 --no-backup-if-mismatch -s -d $$work/src < tests/cases/$$fault.patch || exit 1; \
	  python3 scripts/gates_as_enables.py $$work/src/rtl $$work/rtl > $$work/rewrite.log || exit 1; \
	  $(call compact_lp_enables_proof,$$work) || true; \
	  verdict=$$(tail -n 1 $$work/eq.log); echo "compact_lp: $$fault: $$verdict"; \
	  if [ "$$verdict" != "equivalence: FAIL (exit 1)" ]; then \
	    echo "compact_lp: gates as enables, fault $$fault was not shown not equivalent"; exit 1; fi; \
	done
	@echo "compact_lp: gates as enables proved; planted faults shown not equivalent: $(words $(COMPACT_LP_ENABLES_FAULTS))"

# Sign-off's power check on the sustained workload, in runs of their own, on release 3.0's and release 3.1's final
# layouts of this build
.PHONY: compact-power-sustained compact-lp-power-sustained compact-lp-power-recovery

compact-power-sustained: compact-layout
	signoff run $(COMPACT_CONFIG) --only power -D power_workload=test=workload --out build/signoff_compact_power_sustained

compact-lp-power-sustained: compact-lp-layout
	signoff run $(COMPACT_LP_CONFIG) --only power -D power_workload=test=workload \
	  --out build/signoff_compact_lp_power_sustained

# Hold release 3.1's sustained standard-cell power to 85% of release 3.0's, with the power script's workload, virus
# and idle figures of both layouts beside it, then see release 3.0 against itself fail. The power script runs in
# folders of its own, so that it can run beside the own checks.
COMPACT_LP_RECOVERY_BUILD = build/power_recovery
COMPACT_LP_RECOVERY = python3 tests/power/recovery.py --before build/signoff_compact_power_sustained/report.json \
  --before-script $(COMPACT_CHECKS)/$(COMPACT_LP_RECOVERY_BUILD)/workload.power.txt \
  --after-script $(COMPACT_LP_CHECKS)/$(COMPACT_LP_RECOVERY_BUILD)/workload.power.txt

compact-lp-power-recovery: compact-power-sustained compact-lp-power-sustained $(COMPACT_CHECK_SOURCES) \
  $(COMPACT_LP_CHECK_SOURCES)
	@echo "compact_lp: sustained, virus and idle power of release 3.0 and release 3.1 by the power script"
	$(COMPACT_CHECK_ENV) POWER_BUILD=$(COMPACT_LP_RECOVERY_BUILD) $(COMPACT_CHECKS)/tests/power/run.sh
	$(COMPACT_LP_CHECK_ENV) POWER_BUILD=$(COMPACT_LP_RECOVERY_BUILD) $(COMPACT_LP_CHECKS)/tests/power/run.sh
	$(COMPACT_CHECK_ENV) POWER_BUILD=$(COMPACT_LP_RECOVERY_BUILD) $(COMPACT_CHECKS)/tests/power/run.sh --idle
	$(COMPACT_LP_CHECK_ENV) POWER_BUILD=$(COMPACT_LP_RECOVERY_BUILD) $(COMPACT_LP_CHECKS)/tests/power/run.sh --idle
	@if $(COMPACT_LP_CHECK_ENV) POWER_BUILD=$(COMPACT_LP_RECOVERY_BUILD) $(COMPACT_LP_CHECKS)/tests/power/run.sh \
	  --idle-fault; then echo "compact_lp: idle power, the planted fault was not caught"; exit 1; fi
	$(COMPACT_LP_RECOVERY) --after build/signoff_compact_lp_power_sustained/report.json
	@echo "compact_lp: release 3.0 against itself, which must fail"
	@if $(COMPACT_LP_RECOVERY) --after build/signoff_compact_power_sustained/report.json \
	  --after-script $(COMPACT_CHECKS)/$(COMPACT_LP_RECOVERY_BUILD)/workload.power.txt; then \
	  echo "compact_lp: power recovery, the planted fault was not caught"; exit 1; \
	fi

# Reports of both layouts from the recovery's runs: power by group and unit from sign-off's instance power, each
# register's clock root and activity with its gate's enable duty, SRAM access rates, scan links between branches and
# the power of each new gate's flops before and after
COMPACT_LP_REPORTS = $(COMPACT_LP_DIR)/reports
COMPACT_LP_SCOPE = power_top/bench/dut

.PHONY: compact-lp-power-reports

compact-lp-power-reports: compact-lp-power-recovery
	@mkdir -p $(COMPACT_LP_REPORTS)
	@set -e; for release in 3.0:$(COMPACT_LAYOUT):$(COMPACT_SYNTH_DIR):$(COMPACT_CHECKS):build/signoff_compact \
	  3.1:$(COMPACT_LP_LAYOUT):$(COMPACT_LP_SYNTH_DIR):$(COMPACT_LP_CHECKS):build/signoff_compact_lp; do \
	  name=$${release%%:*}; rest=$${release#*:}; layout=$${rest%%:*}; rest=$${rest#*:}; synth=$${rest%%:*}; \
	  rest=$${rest#*:}; checks=$${rest%%:*}; signoff=$${rest#*:}; \
	  out=$(COMPACT_LP_REPORTS)/release_$$name; \
	  echo "compact_lp: reports of release $$name in $$out.*"; \
	  for run in workload virus; do \
	    python3 tests/power/saif_table.py $$checks/$(COMPACT_LP_RECOVERY_BUILD)/$$run.saif $$out.$$run.activity \
	      --scope $(COMPACT_LP_SCOPE); \
	    python3 scripts/sram_access.py --activity $$out.$$run.activity --label $$run > $$out.$$run.sram.tsv; \
	  done; \
	  python3 scripts/register_activity.py --netlist $$layout/6_final.v --registers $$synth/registers.tsv \
	    --activity $$out.workload.activity --period-ns $(COMPACT_LP_PERIOD_NS) --output $$out.registers.tsv; \
	  python3 scripts/power_breakdown.py --netlist $$layout/6_final.v --label sustained \
	    --power $${signoff}_power_sustained/power/instances.tsv --output $$out.sustained.breakdown.tsv; \
	  python3 scripts/chain_links.py --netlist $$layout/6_final.v --chains $$layout/scan_chains.txt \
	    --label $$name > $$out.chains.tsv; \
	  tail -n 1 $$out.chains.tsv; \
	done
	python3 scripts/gate_savings.py --earlier-netlist $(COMPACT_FINAL).v \
	  --earlier-power build/signoff_compact_power_sustained/power/instances.tsv --netlist $(COMPACT_LP_FINAL).v \
	  --power build/signoff_compact_lp_power_sustained/power/instances.tsv --output $(COMPACT_LP_REPORTS)/gates.tsv
	@tail -n 1 $(COMPACT_LP_REPORTS)/gates.tsv

# The new clock gates and the flops behind them over the placed layout
.PHONY: compact-lp-gates-picture

compact-lp-gates-picture: compact-lp-layout compact-layout
	@mkdir -p $(COMPACT_LP_REPORTS)
	python3 scripts/gates_picture.py --def $(COMPACT_LP_LAYOUT)/3_place.def --netlist $(COMPACT_LP_FINAL).v \
	  --earlier-netlist $(COMPACT_FINAL).v --title "release 3.1 placed, clock gates and their flops" \
	  --output $(COMPACT_LP_REPORTS)/gates_shapes.txt
	DRAW_TABLE=$(COMPACT_LP_REPORTS)/gates_shapes.txt DRAW_PNG=$(COMPACT_LP_REPORTS)/gates.png DRAW_WIDTH=1400 $(DRAW_TOOL) \
	  scripts/draw_layout.py

# Hand-off views of the derivative's database, in a folder of their own
COMPACT_LP_VIEWS_DIR = $(COMPACT_LP_DIR)/views
COMPACT_LP_VIEWS = VIEWS_LAYOUT_DIR=$(COMPACT_LP_LAYOUT) VIEWS_DIR=$(COMPACT_LP_VIEWS_DIR) \
  VIEWS_COMMIT_DIR=views/compact_lp VIEWS_FUNC_SDC=$(COMPACT_FUNC_SDC) VIEWS_SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
  VIEWS_SETTINGS=$(COMPACT_LP_SETTINGS)

.PHONY: compact-lp-views compact-lp-views-commit compact-lp-top

# The abstract's pins must equal release 3.0's, so that the derivative drops into its slot
compact-lp-views: compact-lp-layout
	@echo "compact_lp: hand-off views of $(COMPACT_LP_FINAL).odb in $(COMPACT_LP_VIEWS_DIR)"
	@$(MAKE) --no-print-directory views $(COMPACT_LP_VIEWS) COMPACT_LP_LAYOUT_READY=1
	python3 scripts/lef_pins.py views/compact/$(LAYOUT_TOP).lef $(COMPACT_LP_VIEWS_DIR)/$(LAYOUT_TOP).lef
	python3 scripts/lef_pins.py views/compact/$(LAYOUT_TOP).lef $(COMPACT_LP_VIEWS_DIR)/$(LAYOUT_TOP).lef --fault \
	  --out $(COMPACT_LP_VIEWS_DIR)/lef_pins
	cp $(COMPACT_LP_LAYOUT)/$(LAYOUT_TOP).bumps.toml $(COMPACT_LP_LAYOUT)/$(LAYOUT_TOP).bumps.csv $(COMPACT_LP_VIEWS_DIR)/

# The bump list and map stay release 3.0's in views/compact, which the sign-off holds the built ones to
compact-lp-views-commit: compact-lp-views
	@$(MAKE) --no-print-directory views-commit $(COMPACT_LP_VIEWS) COMPACT_LP_LAYOUT_READY=1

# The one-instance top on the derivative's views
compact-lp-top: private THREADS = $(TOP_CHECK_THREADS)
compact-lp-top: compact-lp-views
	$(call top_check,views/compact_lp,$(COMPACT_LP_LAYOUT),$(COMPACT_FUNC_SDC),$(COMPACT_LP_DIR)/top)

.DEFAULT_GOAL := $(compact_lp_checks_default_goal)
