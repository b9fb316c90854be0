# Release 3.1: the low-power compact derivative, release 3.0's layout slot with extended clock gating

# Keep the including makefile's default goal
compact_lp_default_goal := $(.DEFAULT_GOAL)

COMPACT_LP_DIR = build/compact_lp
COMPACT_LP_PATCH = derivatives/compact_lp/gating.patch
COMPACT_LP_SRC = $(COMPACT_LP_DIR)/src
COMPACT_LP_CONFIG = signoff/$(TOP)_compact_lp.toml
COMPACT_LP_LIMITS = signoff/$(TOP)_compact_lp.limits.toml
COMPACT_LP_SETTINGS = derivatives/compact_lp/settings.tcl
COMPACT_LP_LAYOUT = $(COMPACT_LP_DIR)/layout
COMPACT_LP_SYNTH_DIR = $(COMPACT_LP_DIR)/synth
COMPACT_LP_PIN_LEF = views/compact/$(TOP).lef
COMPACT_LP_CHECK_TARGETS = CHECK_TARGET_UTILIZATION=65.0 CHECK_PIN_ORDER_LEF=$(abspath views/$(TOP).lef)

.PHONY: compact-lp-src compact-lp-synth compact-lp-floorplan compact-lp-place-global compact-lp-place \
  compact-lp-check-floorplan compact-lp-layout compact-lp-check-placed compact-lp-lock compact-lp-function \
  compact-lp-early compact-lp-signoff-run

compact-lp-src: $(COMPACT_LP_SRC)/applied.sum

# Apply the gating patch to a copy of release 2.1's sources when either changes in content
$(COMPACT_LP_DIR)/base.sum: $(COMPACT_LP_PATCH) $(UPDATE_DONE_SRC)/applied.sum always
	@mkdir -p $(@D)
	@sha256sum $(COMPACT_LP_PATCH) $(UPDATE_DONE_SRC)/applied.sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_LP_SRC)/applied.sum: $(COMPACT_LP_DIR)/base.sum
	@echo "compact_lp: applying $(COMPACT_LP_PATCH) to a copy of $(UPDATE_DONE_SRC) in $(COMPACT_LP_SRC)"
	@rm -rf $(COMPACT_LP_SRC).new
	@cp -r $(UPDATE_DONE_SRC) $(COMPACT_LP_SRC).new
	@rm -f $(COMPACT_LP_SRC).new/applied.sum $(COMPACT_LP_SRC).new/rtl.list
	@patch -p1 --no-backup-if-mismatch -s -d $(COMPACT_LP_SRC).new < $(COMPACT_LP_PATCH)
	@ls $(COMPACT_LP_SRC).new/rtl/*.v | sed 's|$(COMPACT_LP_SRC).new/|$(COMPACT_LP_SRC)/|' > $(COMPACT_LP_SRC).new/rtl.list
	@rm -rf $(COMPACT_LP_SRC)
	@mv $(COMPACT_LP_SRC).new $(COMPACT_LP_SRC)
	@cd $(COMPACT_LP_SRC) && sha256sum $$(find . -type f ! -name applied.sum | sort) > applied.sum

# The derivative's synthesis and layout rules on the patched copy with release 1.0's constraints, release 3.0's
# settings under its own, and every signal pin where release 3.0's abstract has it
COMPACT_LP_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_LP_SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
  SYNTH_SDC_FILES=constraints/func.sdc LAYOUT_DIR=$(COMPACT_LP_LAYOUT) DESIGN_SDC=constraints/flow.sdc \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc DESIGN_SDC_FILES="$(COMPACT_SDC_FILES)" \
  LAYOUT_SETTINGS_BASE=$(COMPACT_SETTINGS) LAYOUT_SETTINGS=$(COMPACT_LP_SETTINGS) LIMITS_FILE=$(COMPACT_LP_LIMITS) \
  LAYOUT_PINS_SCRIPT=pins_copy LAYOUT_PINS_INPUTS=$(COMPACT_LP_PIN_LEF) LAYOUT_CHECK_ENV="$(COMPACT_LP_CHECK_TARGETS)" \
  RTL="$$(xargs < $(COMPACT_LP_SRC)/rtl.list)"

compact-lp-synth: compact-lp-src
	@$(COMPACT_LP_MAKE) synth

compact-lp-floorplan: compact-lp-src
	@$(COMPACT_LP_MAKE) layout-floorplan

compact-lp-place-global: compact-lp-src
	@$(COMPACT_LP_MAKE) place-global

compact-lp-place: compact-lp-src
	@$(COMPACT_LP_MAKE) place

compact-lp-check-floorplan: compact-lp-src
	@$(COMPACT_LP_MAKE) check-floorplan

compact-lp-layout: compact-lp-src
	@$(COMPACT_LP_MAKE) layout

ifneq ($(SYNTH_DIR),$(COMPACT_LP_SYNTH_DIR))
$(COMPACT_LP_SYNTH_DIR)/$(TOP).v $(COMPACT_LP_SYNTH_DIR)/registers.tsv: compact-lp-synth ;
endif

# The files that later rules read come from the layout's sub-make. Sub-makes that start once the layout is built
# take COMPACT_LP_LAYOUT_READY, so that they never build it beside another.
ifeq ($(LAYOUT_DIR)$(COMPACT_LP_LAYOUT_READY),$(filter-out $(COMPACT_LP_LAYOUT),$(LAYOUT_DIR)))
COMPACT_LP_LAYOUT_FILES = $(addprefix $(COMPACT_LP_LAYOUT)/,6_final.odb 6_final.def 6_final.v 6_final.gds \
  6_final.spef scan_chains.txt $(TOP).bumps.csv $(TOP).bumps.toml)

$(COMPACT_LP_LAYOUT_FILES): compact-lp-layout ;
endif

# Hold the detailed placement and the spares to release 3.0's floorplan targets, then see the same faults fail
compact-lp-check-placed: compact-lp-src
	@$(COMPACT_LP_MAKE) layout-check-placed
	@for case in layout_spare_in_band layout_pins_swapped layout_spares_off_registers; do \
	  $(COMPACT_LP_MAKE) layout-check-placed-fault CHECK_FAULT_CASE=tests/cases/$$case.tcl || exit 1; \
	done

# Sign-off runs of the derivative, each with its own output folder
compact-lp-lock:
	signoff run $(COMPACT_LP_CONFIG) --only lock --out build/signoff_compact_lp_lock

compact-lp-function: compact-lp-src
	signoff run $(COMPACT_LP_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_compact_lp_function

compact-lp-early: compact-lp-place
	signoff run $(COMPACT_LP_CONFIG) --early $(COMPACT_LP_LAYOUT)/3_place.def --out build/signoff_compact_lp_early

# The whole run waits for release 3.0's, so that one whole sign-off runs at a time
compact-lp-signoff-run: compact-lp-layout compact-lp-views | compact-signoff-run
	signoff run $(COMPACT_LP_CONFIG) --out build/signoff_compact_lp $(SIGNOFF_FLAGS)

.DEFAULT_GOAL := $(compact_lp_default_goal)
include derivatives/compact_lp/checks.mk
