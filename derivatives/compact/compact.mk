# Release 3.0: the compact derivative, a new layout of release 2.1's sources at release 1.0's 900 MHz in a smaller
# outline

# Keep the including makefile's default goal
compact_default_goal := $(.DEFAULT_GOAL)

COMPACT_DIR = build/compact
COMPACT_SRC = $(UPDATE_DONE_SRC)
COMPACT_CONFIG = signoff/$(TOP)_compact.toml
COMPACT_LIMITS = signoff/$(TOP)_compact.limits.toml
COMPACT_SETTINGS = derivatives/compact/settings.tcl
COMPACT_LAYOUT = $(COMPACT_DIR)/layout
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_SDC_FILES = constraints/func.sdc constraints/flow.sdc constraints/shift.sdc
# The floorplan check holds the derivative to its own utilization and to release 1.0's pin order on each edge
COMPACT_CHECK_TARGETS = CHECK_TARGET_UTILIZATION=65.0 CHECK_PIN_ORDER_LEF=$(abspath views/$(TOP).lef)

# High effort builds the trackers' window compares as fast adders, where the default effort left a ripple chain of ten
# full adders from TE_LINE into in_window that the layout missed by 390 ps
COMPACT_SYNTH_EFFORT = high

# The derivative's synthesis and layout rules, run on release 2.1's patched copy with release 1.0's constraints, the
# derivative's settings and folders, and a pin stage that keeps release 1.0's order on each edge of the new outline
COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_SDC=constraints/func.sdc \
  SYNTH_SDC_FILES=constraints/func.sdc SYNTH_EFFORT=$(COMPACT_SYNTH_EFFORT) LAYOUT_DIR=$(COMPACT_LAYOUT) DESIGN_SDC=constraints/flow.sdc \
  FUNC_SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc DESIGN_SDC_FILES="$(COMPACT_SDC_FILES)" \
  LAYOUT_SETTINGS=$(COMPACT_SETTINGS) LIMITS_FILE=$(COMPACT_LIMITS) \
  LAYOUT_PINS_SCRIPT=pins_order LAYOUT_PINS_INPUTS=views/$(TOP).lef LAYOUT_CHECK_ENV="$(COMPACT_CHECK_TARGETS)" \
  RTL="$$(xargs < $(COMPACT_SRC)/rtl.list)"

.PHONY: compact-lock compact-synth compact-floorplan compact-place-global compact-place compact-check-floorplan compact-layout \
  compact-check-placed compact-equivalence-stitch compact-function compact-early compact-signoff-run

compact-synth: update-done-src
	@$(COMPACT_MAKE) synth

compact-floorplan: update-done-src
	@$(COMPACT_MAKE) layout-floorplan

compact-place-global: update-done-src
	@$(COMPACT_MAKE) place-global

compact-place: update-done-src
	@$(COMPACT_MAKE) place

compact-check-floorplan: update-done-src
	@$(COMPACT_MAKE) check-floorplan

compact-layout: update-done-src
	@$(COMPACT_MAKE) layout

# The files that later rules read come from the layout's sub-make, which has their own rules. Sub-makes that
# start once the layout is built take COMPACT_LAYOUT_READY, so that they never build it beside another.
ifeq ($(LAYOUT_DIR)$(COMPACT_LAYOUT_READY),$(filter-out $(COMPACT_LAYOUT),$(LAYOUT_DIR)))
COMPACT_LAYOUT_FILES = $(addprefix $(COMPACT_LAYOUT)/,6_final.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt \
  $(TOP).bumps.csv $(TOP).bumps.toml)

$(COMPACT_LAYOUT_FILES): compact-layout ;
endif

# Hold the derivative's detailed placement and its spare cells to the floorplan targets, then see a spare in the
# bank row's band, two pins that trade places on their edge and the register file's spares moved away fail
compact-check-placed: update-done-src
	@$(COMPACT_MAKE) layout-check-placed
	@for case in layout_spare_in_band layout_pins_swapped layout_spares_off_registers; do \
	  $(COMPACT_MAKE) layout-check-placed-fault CHECK_FAULT_CASE=tests/cases/$$case.tcl || exit 1; \
	done

# Prove the stitched netlist equal to release 2.1's RTL
compact-equivalence-stitch: update-done-src
	@$(COMPACT_MAKE) equivalence EQUIV_WORK=$(COMPACT_DIR)/eq

# Sign-off runs of the derivative, each with its own output folder
compact-lock:
	signoff run $(COMPACT_CONFIG) --only lock --out build/signoff_compact_lock

compact-function: update-done-src
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_compact_function

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/3_place.def --out build/signoff_compact_early

# The whole run waits for release 2.1's, so that one whole sign-off runs at a time
compact-signoff-run: compact-layout compact-views | update-done-signoff-run
	signoff run $(COMPACT_CONFIG) --out build/signoff_compact $(SIGNOFF_FLAGS)

.DEFAULT_GOAL := $(compact_default_goal)
include derivatives/compact/checks.mk
