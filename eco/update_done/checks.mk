# Release 2.1: own checks and hand-off views of the update-done layout

# Keep the including makefile's default goal
update_done_checks_default_goal := $(.DEFAULT_GOAL)

# The checks run from links of their own, so that they can run beside the grade's
UPDATE_DONE_CHECKS = $(UPDATE_DONE_DIR)/checks
UPDATE_DONE_FINAL = $(UPDATE_DONE_LAYOUT)/6_final
UPDATE_DONE_SETTINGS = eco/update_done/settings.tcl
UPDATE_DONE_FUNC_SDC = constraints/1ghz/func.sdc
UPDATE_DONE_SHIFT_SDC = constraints/1ghz/shift.sdc
UPDATE_DONE_PERIOD_NS = 1.0
UPDATE_DONE_CHECK_THREADS ?= 4
UPDATE_DONE_CHECK_SOURCES ?= $(UPDATE_DONE_CHECKS)/links
UPDATE_DONE_CHECK_SYNTH ?= update-done-synth
UPDATE_DONE_CHECK_LAYOUT ?= $(UPDATE_DONE_FINAL).odb $(UPDATE_DONE_LAYOUT)/$(LAYOUT_TOP).bumps.csv
UPDATE_DONE_CHECK_SOURCE_DIRS = $(TE_EDGE_BASE_DIRS)
UPDATE_DONE_SCAN_FLAGS = $(GRADE_SCAN_FLAGS)
UPDATE_DONE_CHECK_LOGS = $(UPDATE_DONE_CHECKS)/logs
UPDATE_DONE_LAYOUT_FAULTS = tests/cases/layout_spare_in_band.tcl
UPDATE_DONE_LAYOUT_CHECK_ENV = LAYOUT_SETTINGS=$(abspath $(UPDATE_DONE_SETTINGS)) LIMITS_FILE=$(abspath $(UPDATE_DONE_LIMITS))
UPDATE_DONE_CHECK_ENV = LAYOUT_DIR=$(abspath $(UPDATE_DONE_LAYOUT)) POWER_PERIOD_NS=$(UPDATE_DONE_PERIOD_NS) \
  POWER_SDC_FILE=$(abspath $(UPDATE_DONE_FUNC_SDC)) IR_LIMITS_FILE=$(abspath $(UPDATE_DONE_LIMITS))

own_checks_release := UPDATE_DONE
own_checks_targets := update-done
own_checks_name := update_done
include tests/own_checks.mk

# Hand-off views of the release's database with the grade's rules and scripts, its LEF pins held to release 1.0's
UPDATE_DONE_VIEWS_DIR = $(UPDATE_DONE_DIR)/views
UPDATE_DONE_VIEWS = VIEWS_LAYOUT_DIR=$(UPDATE_DONE_LAYOUT) VIEWS_DIR=$(UPDATE_DONE_VIEWS_DIR) \
  VIEWS_COMMIT_DIR=views/1ghz_update_done \
  VIEWS_FUNC_SDC=$(UPDATE_DONE_FUNC_SDC) VIEWS_FUNC_SDC_FILES="$(UPDATE_DONE_FUNC_SDC) constraints/func.sdc" \
  VIEWS_SHIFT_SDC=$(UPDATE_DONE_SHIFT_SDC) VIEWS_SHIFT_SDC_FILES="$(UPDATE_DONE_SHIFT_SDC) constraints/shift.sdc" \
  VIEWS_SETTINGS=$(UPDATE_DONE_SETTINGS)

.PHONY: update-done-views update-done-views-commit

update-done-views: update-done-layout
	@echo "update_done: hand-off views of $(UPDATE_DONE_FINAL).odb in $(UPDATE_DONE_VIEWS_DIR)"
	@$(MAKE) --no-print-directory views $(UPDATE_DONE_VIEWS) UPDATE_DONE_LAYOUT_READY=1
	python3 scripts/lef_pins.py views/$(LAYOUT_TOP).lef $(UPDATE_DONE_VIEWS_DIR)/$(LAYOUT_TOP).lef
	python3 scripts/lef_pins.py views/$(LAYOUT_TOP).lef $(UPDATE_DONE_VIEWS_DIR)/$(LAYOUT_TOP).lef --fault \
	  --out $(UPDATE_DONE_VIEWS_DIR)/lef_pins

update-done-views-commit: update-done-views
	@$(MAKE) --no-print-directory views-commit $(UPDATE_DONE_VIEWS) UPDATE_DONE_LAYOUT_READY=1

.DEFAULT_GOAL := $(update_done_checks_default_goal)
