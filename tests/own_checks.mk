# Own checks of a patched release's final layout, run from a folder of links

# A release's make rules include this file once they have set
#   own_checks_release   the prefix of their variables, RELEASE below
#   own_checks_targets   the prefix of their targets, PREFIX below
#   own_checks_name      the start of the checks' messages
# and each inclusion makes that release's targets PREFIX-scan-shift, PREFIX-reset-x, PREFIX-te-latency,
# PREFIX-slvt-share, PREFIX-layout-check, PREFIX-equivalence, PREFIX-power-ratio, PREFIX-ir-map and
# PREFIX-reset-crossing, each with its fault run, and PREFIX-own-checks, which brings PREFIX-layout up to date and runs
# them in turn. They read:
#   RELEASE_DIR                  folder of the release's builds, where the equivalence works
#   RELEASE_SRC                  the patched sources, with their rtl.list and applied.sum
#   RELEASE_SYNTH_DIR            synthesis of the patched sources, whose stages are the equivalence's hints
#   RELEASE_CHECK_SYNTH          the target that brings that synthesis up to date; the checks' own makes take it empty
#   RELEASE_LAYOUT               folder of the final layout, and RELEASE_FINAL its database without suffix
#   RELEASE_CHECKS               folder of links where the checks run and write their results
#   RELEASE_CHECK_SOURCE_DIRS    the folders and files of the patched sources that the links stand for
#   RELEASE_CHECK_SOURCES        the links, and RELEASE_CHECK_LAYOUT the layout files, that the checks need; the
#                                checks' own makes take both empty
#   RELEASE_SCAN_FLAGS           further options of the scan shift check, such as the spare flops to leave out
#   RELEASE_SPARES_USED          the list of spares that the release's ECO put to use, if it used any. The layout
#                                and scan shift checks then hold the used spare flops to the chains, and the layout
#                                check must also fail with one of them off its chain.
#   RELEASE_PERIOD_NS            core period of the release's functional constraints in ns, at which the TE latency
#                                bench runs; empty runs it at 1.111
#   RELEASE_EQUIV_NETLIST        the netlist that the equivalence proves, where it is not the final one, such as a
#                                copy with the used spare flops under their registers' names that the layout writes
#   RELEASE_CHECK_THREADS        threads of the layout check and the equivalence
#   RELEASE_CHECK_LOGS           folder of the layout check's logs
#   RELEASE_LAYOUT_CHECK_ENV     limits and settings of the layout check
#   RELEASE_LAYOUT_FAULTS        further cases of tests/cases that the layout check must fail on, beside a turned bank
#   RELEASE_CHECK_ENV            environment of the power and IR runs
# The recipes find the release through the targets' own variables, since these names change with each inclusion.

own_checks_list := $(addprefix $(own_checks_targets)-,scan-shift reset-x te-latency slvt-share layout-check \
  equivalence power-ratio ir-map reset-crossing)
$(own_checks_release)_OWN_CHECKS := $(own_checks_list)

.PHONY: $(own_checks_targets)-own-checks $(own_checks_list)

$(own_checks_targets)-own-checks $(own_checks_list) $($(own_checks_release)_CHECKS)/links: \
  private own := $(own_checks_release)
$(own_checks_targets)-own-checks $(own_checks_list) $($(own_checks_release)_CHECKS)/links: \
  private own_name := $(own_checks_name)

# Run every check in turn on inputs that this make has brought up to date. The checks' own makes leave the
# inputs alone, so that they never hash the sources beside another make of the same sign-off run.
$(own_checks_targets)-own-checks: $(own_checks_targets)-layout $($(own_checks_release)_CHECK_SOURCES) \
  $($(own_checks_release)_CHECK_LAYOUT)
	@for check in $($(own)_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check $(own)_CHECK_SOURCES= $(own)_CHECK_LAYOUT= $(own)_CHECK_SYNTH= || exit 1; \
	  echo "$(own_name): $$check passed in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "$(own_name) own checks: every check passed"

# Stand the patched copy beside the repository's constraints, limits, scripts and tool hooks. The copy's test
# scripts run from their own root, so they find these there and write their results below the links' build folder.
$($(own_checks_release)_CHECKS)/links: $($(own_checks_release)_SRC)/applied.sum
	@mkdir -p $($(own)_CHECKS)/build
	@for name in $($(own)_CHECK_SOURCE_DIRS); do ln -sfn $(abspath $($(own)_SRC))/$$name $($(own)_CHECKS)/$$name; done
	@for name in constraints signoff scripts tools; do ln -sfn $(abspath $$name) $($(own)_CHECKS)/$$name; done
	@touch $@

# Shift a pattern through every chain of the final netlist, then see a broken link fail. With used spares the broken
# link is the one past a used spare flop.
own_checks_scan = $($(own)_CHECKS)/tests/scan/run.sh --netlist $(abspath $($(own)_FINAL).v) \
  --chains $(abspath $($(own)_LAYOUT)/scan_chains.txt)$(if $($(own)_SCAN_FLAGS), $($(own)_SCAN_FLAGS)) \
  $(if $($(own)_SPARES_USED),--used-spares $(abspath $($(own)_SPARES_USED)))

$(own_checks_targets)-scan-shift: $($(own_checks_release)_CHECK_SOURCES) $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): scan shift through the chains of $($(own)_FINAL).v"
	$(own_checks_scan)
	$(own_checks_scan) --fault

# Reset the patched RTL from an unknown state, then see a missing core reset fail
$(own_checks_targets)-reset-x: $($(own_checks_release)_CHECK_SOURCES)
	@echo "$(own_name): four-state reset of the patched RTL"
	$($(own)_CHECKS)/tests/reset_x/run.sh
	$($(own)_CHECKS)/tests/reset_x/run.sh --fault

# Time both TE edges of both links on the final netlist at the release's core period, then see a limit of 3 cycles
# fail
own_checks_te_latency = $($(own)_CHECKS)/tests/te_latency/run.sh --netlist $(abspath $($(own)_FINAL).v) \
  $(if $($(own)_PERIOD_NS),--period $($(own)_PERIOD_NS))

$(own_checks_targets)-te-latency: $($(own_checks_release)_CHECK_SOURCES) $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): TE pin to decision latency on $($(own)_FINAL).v at a core period of $(or $($(own)_PERIOD_NS),1.111) ns"
	$(own_checks_te_latency)
	$(own_checks_te_latency) --fault

# Hold SLVT to its share of the final layout's cells, then see a generated placement over the limit fail
$(own_checks_targets)-slvt-share: $($(own_checks_release)_CHECK_SOURCES) $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): SLVT share of $($(own)_FINAL).def"
	cd $($(own)_CHECKS) && python3 scripts/slvt_share.py $(abspath $($(own)_FINAL).def)
	cd $($(own)_CHECKS) && python3 scripts/slvt_share.py --fault

# Hold the routed database to the floorplan and scan targets, then see a turned bank fail. Every stage but the
# floorplan walks the chains and leaves the utilization, which fill cells raise, unchecked.
own_checks_layout = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $($(own)_LAYOUT)) $($(own)_LAYOUT_CHECK_ENV) \
  $(if $($(own)_SPARES_USED),SPARES_USED=$(abspath $($(own)_SPARES_USED))) \
  CHECK_DB=$($(own)_FINAL).odb CHECK_STAGE=placed $(PNR) flow/check_floorplan.tcl
own_checks_layout_faults = $($(own)_LAYOUT_FAULTS) \
  $(if $($(own)_SPARES_USED),tests/cases/layout_used_spare_off_chain.tcl)

$(own_checks_targets)-layout-check: private THREADS = $($(own)_CHECK_THREADS)
$(own_checks_targets)-layout-check: $($(own_checks_release)_CHECK_LAYOUT)
	@mkdir -p $($(own)_CHECK_LOGS)
	@echo "$(own_name): floorplan and scan check of $($(own)_FINAL).odb"
	@$(own_checks_layout) > $($(own)_CHECK_LOGS)/check_final.log 2>&1 \
	  || { grep -E "^(MISS|check|Error)" $($(own)_CHECK_LOGS)/check_final.log; exit 1; }
	@grep -E "^(pass|check)" $($(own)_CHECK_LOGS)/check_final.log
	@echo "$(own_name): the same check with a turned bank, which must fail"
	@if CHECK_CASE=$(abspath tests/cases/layout_turned_bank.tcl) $(own_checks_layout) \
	  > $($(own)_CHECK_LOGS)/check_final_fault.log 2>&1; then \
	  echo "$(own_name): the check passed a turned bank"; exit 1; \
	fi
	@grep -E "^MISS" $($(own)_CHECK_LOGS)/check_final_fault.log || { tail -n 20 $($(own)_CHECK_LOGS)/check_final_fault.log; exit 1; }
	@echo "$(own_name): the check failed on the fault, as it must"
	@for case in $(own_checks_layout_faults); do \
	  echo "$(own_name): the same check with the fault of $$case, which must fail"; \
	  log=$($(own)_CHECK_LOGS)/check_final_$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$(abspath .)/$$case $(own_checks_layout) > $$log 2>&1; then \
	    echo "$(own_name): the check passed the fault of $$case"; exit 1; \
	  fi; \
	  grep -E "^MISS" $$log || { tail -n 20 $$log; exit 1; }; \
	done

# Prove the final netlist equal to the patched RTL, with the hints of the patched RTL's synthesis
own_checks_equiv_netlist = $(or $($(own)_EQUIV_NETLIST),$($(own)_FINAL).v)

$(own_checks_targets)-equivalence: private THREADS = $($(own)_CHECK_THREADS)
$(own_checks_targets)-equivalence: $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): equivalence of $(own_checks_equiv_netlist) with the patched RTL"
	$(EQUIV) -top $(TOP) -netlist $(abspath $(own_checks_equiv_netlist)) -hints $(abspath $($(own)_SYNTH_DIR)/stages) \
	  -work $($(own)_DIR)/eq_final $$(cat $($(own)_SRC)/rtl.list)

# Hold the patched bench's virus to 1.3 times its workload on the final layout, then see the workload against
# itself fail
$(own_checks_targets)-power-ratio: $($(own_checks_release)_CHECK_SOURCES) $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): virus against sustained power on $($(own)_LAYOUT)"
	$($(own)_CHECK_ENV) $($(own)_CHECKS)/tests/power/run.sh
	@if $($(own)_CHECK_ENV) $($(own)_CHECKS)/tests/power/run.sh --fault; then \
	  echo "$(own_name): power ratio, the planted fault was not caught"; exit 1; \
	fi

# Hold each rail of the final layout to 3% drop at 1.25 times the virus power, then see a single bump for each
# rail fail
$(own_checks_targets)-ir-map: $($(own_checks_release)_CHECK_SOURCES) $($(own_checks_release)_CHECK_LAYOUT)
	@echo "$(own_name): IR map of $($(own)_LAYOUT) at 1.25 times the virus power"
	$($(own)_CHECK_ENV) $($(own)_CHECKS)/tests/ir/run.sh
	@if $($(own)_CHECK_ENV) $($(own)_CHECKS)/tests/ir/run.sh --fault; then \
	  echo "$(own_name): IR map, the planted fault was not caught"; exit 1; \
	fi

# See the fault case of the link reset crossing fail, then trace the link reset into the registers of the release's
# synthesized netlist
$(own_checks_targets)-reset-crossing: $($(own_checks_release)_CHECK_SYNTH)
	$(call reset_crossing_case,$(own_name),$($(own)_DIR)/reset_crossing/case.log)
	@echo "$(own_name): link reset crossing in $($(own)_SYNTH_DIR)/$(TOP).v"
	@$(RESET_CROSSING) $($(own)_SYNTH_DIR)/$(TOP).v
