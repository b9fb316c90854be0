# Release 2.0: own checks and hand-off views of the 1 GHz grade's layout

# Keep the including makefile's default goal
grade_checks_default_goal := $(.DEFAULT_GOAL)

# The grade's checks run from links of their own, so that they can run beside release 1.1's
GRADE_CHECKS = $(GRADE_DIR)/checks
GRADE_FINAL = $(GRADE_LAYOUT)/6_final
GRADE_SETTINGS = grades/1ghz/settings.tcl
GRADE_FUNC_SDC = constraints/1ghz/func.sdc
GRADE_SHIFT_SDC = constraints/1ghz/shift.sdc
# The core period of $(GRADE_FUNC_SDC), at which the power runs and the TE latency bench simulate
GRADE_PERIOD_NS = 1.0
GRADE_CHECK_THREADS ?= 4
GRADE_CHECK_SOURCES ?= $(GRADE_CHECKS)/links
GRADE_CHECK_SYNTH ?= grade-synth
GRADE_CHECK_LAYOUT ?= $(GRADE_FINAL).odb $(GRADE_LAYOUT)/$(LAYOUT_TOP).bumps.csv
GRADE_CHECK_SOURCE_DIRS = $(TE_EDGE_BASE_DIRS)
# The spare flops that the grade's settings name stay off the chains
GRADE_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\)$$/\1/p' $(GRADE_SETTINGS) 2> /dev/null)
GRADE_SCAN_FLAGS = $(if $(GRADE_SPARE_PREFIX),--spares $(GRADE_SPARE_PREFIX))
GRADE_CHECK_LOGS = $(GRADE_CHECKS)/logs
GRADE_LAYOUT_FAULTS = tests/cases/layout_spare_in_band.tcl
GRADE_LAYOUT_CHECK_ENV = LAYOUT_SETTINGS=$(abspath $(GRADE_SETTINGS)) LIMITS_FILE=$(abspath $(GRADE_LIMITS))
GRADE_CHECK_ENV = LAYOUT_DIR=$(abspath $(GRADE_LAYOUT)) POWER_PERIOD_NS=$(GRADE_PERIOD_NS) \
  POWER_SDC_FILE=$(abspath $(GRADE_FUNC_SDC)) IR_LIMITS_FILE=$(abspath $(GRADE_LIMITS))

own_checks_release := GRADE
own_checks_targets := grade
own_checks_name := 1ghz
include tests/own_checks.mk

# Hand-off views of the grade's database with the release's rules and scripts, from its functional constraints and
# settings, and its LEF pins held to release 1.0's, whose place in the chip the grade takes
GRADE_VIEWS_DIR = $(GRADE_DIR)/views
GRADE_VIEWS = VIEWS_LAYOUT_DIR=$(GRADE_LAYOUT) VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEWS_COMMIT_DIR=views/1ghz \
  VIEWS_FUNC_SDC=$(GRADE_FUNC_SDC) VIEWS_FUNC_SDC_FILES="$(GRADE_FUNC_SDC) constraints/func.sdc" \
  VIEWS_SHIFT_SDC=$(GRADE_SHIFT_SDC) VIEWS_SHIFT_SDC_FILES="$(GRADE_SHIFT_SDC) constraints/shift.sdc" \
  VIEWS_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-views grade-views-commit

grade-views: grade-layout
	@echo "1ghz: hand-off views of $(GRADE_FINAL).odb in $(GRADE_VIEWS_DIR)"
	@$(MAKE) --no-print-directory views $(GRADE_VIEWS) GRADE_LAYOUT_READY=1
	python3 scripts/lef_pins.py views/$(LAYOUT_TOP).lef $(GRADE_VIEWS_DIR)/$(LAYOUT_TOP).lef
	python3 scripts/lef_pins.py views/$(LAYOUT_TOP).lef $(GRADE_VIEWS_DIR)/$(LAYOUT_TOP).lef --fault \
	  --out $(GRADE_VIEWS_DIR)/lef_pins

grade-views-commit: grade-views
	@$(MAKE) --no-print-directory views-commit $(GRADE_VIEWS) GRADE_LAYOUT_READY=1

.DEFAULT_GOAL := $(grade_checks_default_goal)
