# Release 3.0: own checks and hand-off views of the compact derivative's layout

# Keep the including makefile's default goal
compact_checks_default_goal := $(.DEFAULT_GOAL)

# The derivative's checks run from links of their own, so that they can run beside the other releases'
COMPACT_CHECKS = $(COMPACT_DIR)/checks
COMPACT_FINAL = $(COMPACT_LAYOUT)/6_final
COMPACT_FUNC_SDC = constraints/func.sdc
COMPACT_SHIFT_SDC = constraints/shift.sdc
# The core period of $(COMPACT_FUNC_SDC), at which the power runs and the TE latency bench simulate
COMPACT_PERIOD_NS = 1.111
COMPACT_CHECK_THREADS ?= 4
COMPACT_CHECK_SOURCES ?= $(COMPACT_CHECKS)/links
COMPACT_CHECK_SYNTH ?= compact-synth
COMPACT_CHECK_LAYOUT ?= $(COMPACT_FINAL).odb $(COMPACT_LAYOUT)/$(LAYOUT_TOP).bumps.csv
COMPACT_CHECK_SOURCE_DIRS = $(TE_EDGE_BASE_DIRS)
# The spare flops that the derivative's settings name stay off the chains
COMPACT_SCAN_FLAGS = --spares $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' $(COMPACT_SETTINGS) 2> /dev/null)
COMPACT_CHECK_LOGS = $(COMPACT_CHECKS)/logs
COMPACT_LAYOUT_FAULTS = tests/cases/layout_spare_in_band.tcl tests/cases/layout_pins_swapped.tcl \
  tests/cases/layout_spares_off_registers.tcl
COMPACT_LAYOUT_CHECK_ENV = LAYOUT_SETTINGS=$(abspath $(COMPACT_SETTINGS)) LIMITS_FILE=$(abspath $(COMPACT_LIMITS)) \
  $(COMPACT_CHECK_TARGETS)
COMPACT_CHECK_ENV = LAYOUT_DIR=$(abspath $(COMPACT_LAYOUT)) POWER_PERIOD_NS=$(COMPACT_PERIOD_NS) \
  POWER_SDC_FILE=$(abspath $(COMPACT_FUNC_SDC)) IR_LIMITS_FILE=$(abspath $(COMPACT_LIMITS))

own_checks_release := COMPACT
own_checks_targets := compact
own_checks_name := compact
include tests/own_checks.mk

# IR map of the derivative's first placement at the virus power, from which its grid is derived, then see a single
# bump for each rail fail. The virus run's power is measured on the placed netlist with wires estimated from the
# placement, and the map is held to the limits' ir_drop_pct. A make that has brought the placement up to date takes
# COMPACT_PLACED_LAYOUT empty.
COMPACT_PLACED_DEF = $(COMPACT_LAYOUT)/3_place.def
COMPACT_PLACED_LAYOUT ?= compact-place
COMPACT_PLACED_ENV = $(COMPACT_CHECK_ENV) PLACED_DEF=$(abspath $(COMPACT_PLACED_DEF))

.PHONY: compact-ir-place

compact-ir-place: $(COMPACT_CHECK_SOURCES) $(COMPACT_PLACED_LAYOUT)
	@echo "compact: IR map of $(COMPACT_PLACED_DEF) at the virus power"
	$(COMPACT_PLACED_ENV) $(COMPACT_CHECKS)/tests/ir/run.sh
	@if $(COMPACT_PLACED_ENV) $(COMPACT_CHECKS)/tests/ir/run.sh --fault; then \
	  echo "compact: placed IR map, the planted fault was not caught"; exit 1; \
	fi

# Hand-off views of the derivative's database with the release's rules and scripts, from release 1.0's functional
# constraints and the derivative's settings, and its bump list beside them
COMPACT_VIEWS_DIR = $(COMPACT_DIR)/views
COMPACT_VIEWS = VIEWS_LAYOUT_DIR=$(COMPACT_LAYOUT) VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEWS_COMMIT_DIR=views/compact \
  VIEWS_FUNC_SDC=$(COMPACT_FUNC_SDC) VIEWS_SHIFT_SDC=$(COMPACT_SHIFT_SDC) VIEWS_SETTINGS=$(COMPACT_SETTINGS)

.PHONY: compact-views compact-views-commit compact-top

compact-views: compact-layout
	@echo "compact: hand-off views of $(COMPACT_FINAL).odb in $(COMPACT_VIEWS_DIR)"
	@$(MAKE) --no-print-directory views $(COMPACT_VIEWS) COMPACT_LAYOUT_READY=1
	cp $(COMPACT_LAYOUT)/$(LAYOUT_TOP).bumps.toml $(COMPACT_LAYOUT)/$(LAYOUT_TOP).bumps.csv $(COMPACT_VIEWS_DIR)/

compact-views-commit: compact-views
	@$(MAKE) --no-print-directory views-commit $(COMPACT_VIEWS) COMPACT_LAYOUT_READY=1
	cp $(COMPACT_VIEWS_DIR)/$(LAYOUT_TOP).bumps.toml $(COMPACT_VIEWS_DIR)/$(LAYOUT_TOP).bumps.csv views/compact/

# The one-instance top on the derivative's views
compact-top: private THREADS = $(TOP_CHECK_THREADS)
compact-top: compact-views
	$(call top_check,views/compact,$(COMPACT_LAYOUT),$(COMPACT_FUNC_SDC),$(COMPACT_DIR)/top)

.DEFAULT_GOAL := $(compact_checks_default_goal)
