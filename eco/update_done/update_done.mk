# Release 2.1: update-done interrupt, a new layout of its sources at the 1 GHz grade's period, settings and spares

# Keep the including makefile's default goal
update_done_default_goal := $(.DEFAULT_GOAL)

UPDATE_DONE_DIR = build/update_done
UPDATE_DONE_PATCH = eco/update_done/update_done.patch
UPDATE_DONE_SRC = $(UPDATE_DONE_DIR)/src
UPDATE_DONE_CONFIG = signoff/$(TOP)_1ghz_update_done.toml
UPDATE_DONE_LIMITS = signoff/$(TOP)_1ghz_update_done.limits.toml

.PHONY: update-done-src update-done-synth update-done-place-global update-done-place update-done-layout \
  update-done-check-placed update-done-function update-done-signoff-run

update-done-src: $(UPDATE_DONE_SRC)/applied.sum

# Apply the patch to a copy of the TE-edge sources when either changes in content
$(UPDATE_DONE_DIR)/base.sum: $(UPDATE_DONE_PATCH) $(TE_EDGE_SRC)/applied.sum always
	@mkdir -p $(@D)
	@sha256sum $(UPDATE_DONE_PATCH) $(TE_EDGE_SRC)/applied.sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(UPDATE_DONE_SRC)/applied.sum: $(UPDATE_DONE_DIR)/base.sum
	@echo "update_done: applying $(UPDATE_DONE_PATCH) to a copy of $(TE_EDGE_SRC) in $(UPDATE_DONE_SRC)"
	@rm -rf $(UPDATE_DONE_SRC).new
	@cp -r $(TE_EDGE_SRC) $(UPDATE_DONE_SRC).new
	@rm -f $(UPDATE_DONE_SRC).new/applied.sum $(UPDATE_DONE_SRC).new/rtl.list
	@patch -p1 --no-backup-if-mismatch -s -d $(UPDATE_DONE_SRC).new < $(UPDATE_DONE_PATCH)
	@ls $(UPDATE_DONE_SRC).new/rtl/*.v | sed 's|$(UPDATE_DONE_SRC).new/|$(UPDATE_DONE_SRC)/|' > $(UPDATE_DONE_SRC).new/rtl.list
	@rm -rf $(UPDATE_DONE_SRC)
	@mv $(UPDATE_DONE_SRC).new $(UPDATE_DONE_SRC)
	@cd $(UPDATE_DONE_SRC) && sha256sum $$(find . -type f ! -name applied.sum | sort) > applied.sum

# Synthesize the patched RTL with the grade's constraints and effort
UPDATE_DONE_SYNTH_DIR = $(UPDATE_DONE_DIR)/synth
UPDATE_DONE_NETLIST = $(UPDATE_DONE_SYNTH_DIR)/$(TOP).v

update-done-synth: update-done-src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(UPDATE_DONE_SYNTH_DIR) SYNTH_SDC=constraints/1ghz/func.sdc \
	  SYNTH_SDC_FILES="constraints/1ghz/func.sdc constraints/func.sdc" SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
	  RTL="$$(xargs < $(UPDATE_DONE_SRC)/rtl.list)"

ifneq ($(SYNTH_DIR),$(UPDATE_DONE_SYNTH_DIR))
$(UPDATE_DONE_NETLIST) $(UPDATE_DONE_SYNTH_DIR)/registers.tsv: update-done-synth ;
endif

# The grade's synthesis and layout rules, run on the patched copy into the release's folders
UPDATE_DONE_LAYOUT = $(UPDATE_DONE_DIR)/layout
UPDATE_DONE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(UPDATE_DONE_SYNTH_DIR) SYNTH_SDC=constraints/1ghz/func.sdc \
  SYNTH_SDC_FILES="constraints/1ghz/func.sdc constraints/func.sdc" SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
  LAYOUT_DIR=$(UPDATE_DONE_LAYOUT) DESIGN_SDC=constraints/1ghz/flow.sdc FUNC_SDC=constraints/1ghz/func.sdc \
  SHIFT_SDC=constraints/1ghz/shift.sdc \
  DESIGN_SDC_FILES="$(GRADE_SDC_FILES)" LAYOUT_SETTINGS=eco/update_done/settings.tcl \
  LAYOUT_SETTINGS_BASE=grades/1ghz/settings.tcl LIMITS_FILE=$(UPDATE_DONE_LIMITS) \
  LAYOUT_PINS_SCRIPT=pins_copy LAYOUT_PINS_INPUTS=views/$(TOP).lef \
  RTL="$$(xargs < $(UPDATE_DONE_SRC)/rtl.list)"

update-done-place-global: update-done-src
	@$(UPDATE_DONE_MAKE) place-global

update-done-place: update-done-src
	@$(UPDATE_DONE_MAKE) place

update-done-layout: update-done-src
	@$(UPDATE_DONE_MAKE) layout

# The files that later rules read come from the layout's sub-make. Sub-makes that start once the layout is built
# take UPDATE_DONE_LAYOUT_READY, so that they never build it beside another.
ifeq ($(LAYOUT_DIR)$(UPDATE_DONE_LAYOUT_READY),$(filter-out $(UPDATE_DONE_LAYOUT),$(LAYOUT_DIR)))
UPDATE_DONE_LAYOUT_FILES = $(addprefix $(UPDATE_DONE_LAYOUT)/,6_final.odb 6_final.def 6_final.v 6_final.gds \
  scan_chains.txt $(TOP).bumps.csv $(TOP).bumps.toml)

$(UPDATE_DONE_LAYOUT_FILES): update-done-layout ;
endif

# Hold the detailed placement and its spare cells to the floorplan targets, then see a spare in the bank row's band
# fail
update-done-check-placed: update-done-src
	@$(UPDATE_DONE_MAKE) layout-check-placed
	@$(UPDATE_DONE_MAKE) layout-check-placed-fault CHECK_FAULT_CASE=tests/cases/layout_spare_in_band.tcl

# Sign-off runs of release 2.1, each with its own output folder
update-done-function: update-done-src
	signoff run $(UPDATE_DONE_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_update_done_function

# The whole run waits for the grade's, so that one whole sign-off runs at a time
update-done-signoff-run: update-done-layout update-done-views | grade-signoff-run
	signoff run $(UPDATE_DONE_CONFIG) --out build/signoff_update_done $(SIGNOFF_FLAGS)

.DEFAULT_GOAL := $(update_done_default_goal)
include eco/update_done/checks.mk
