# Layout flow

# Keep the including makefile's default goal
layout_default_goal := $(.DEFAULT_GOAL)

LAYOUT_DIR ?= build/layout
DESIGN_NETLIST ?= build/synth/cocoara_dsi.v
DESIGN_SDC ?= constraints/flow.sdc
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
DESIGN_SDC_FILES ?= $(wildcard constraints/*.sdc)
LIMITS_FILE ?= signoff/cocoara_dsi.limits.toml
# Sign-off's extracted parasitics steer a hold ECO round when named here. Left empty, the round takes the
# flow's own extraction, so a clean checkout rebuilds the same database.
ECO_PARASITICS ?=
LAYOUT_TOP ?= cocoara_dsi
LAYOUT_MACROS ?= fakeram_256x128 fakeram7_128x64 fakeram7_256x32
PICTURE_TOOL ?= openroad -no_init -no_splash -exit
GDS_TOOL ?= klayout -zz -r

# A speed grade names its own settings file, which the stages read after flow/settings.tcl
LAYOUT_SETTINGS ?=
LAYOUT_SETTINGS_BASE ?=
LAYOUT_COMMON = flow/setup.tcl flow/settings.tcl $(LAYOUT_SETTINGS_BASE) $(LAYOUT_SETTINGS)
# A grade that drops into a release's place copies its pins from that release's abstract
LAYOUT_PINS_SCRIPT ?= pins
LAYOUT_PINS_INPUTS ?=
LAYOUT_CORNERS = flow/corners.tcl $(LAYOUT_COMMON)
LAYOUT_ENV = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
  DESIGN_NETLIST=$(abspath $(DESIGN_NETLIST)) DESIGN_SDC=$(abspath $(DESIGN_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  FUNC_SDC=$(abspath $(FUNC_SDC)) $(if $(LAYOUT_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LAYOUT_SETTINGS)))
LAYOUT_SUMS = $(LAYOUT_DIR)/sums
LAYOUT_LOGS = $(LAYOUT_DIR)/logs

.PHONY: layout-sram-clock layout-floorplan layout-scan layout-place-global layout-stitch layout-place layout-picture \
  layout-tree layout-cts layout-grt layout-route layout-eco layout-final layout-gds \
  layout-check layout-check-placed layout-check-placed-fault layout-check-fault layout-ci layout-times layout-clean

layout-floorplan: $(LAYOUT_DIR)/2_floorplan.odb
layout-scan: $(LAYOUT_DIR)/3_scan.odb
layout-place-global: $(LAYOUT_DIR)/3_gpl.odb
layout-stitch: $(LAYOUT_DIR)/3_stitch.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-picture: $(LAYOUT_DIR)/3_place.png
layout-tree: $(LAYOUT_DIR)/4_1_tree.odb
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-grt: $(LAYOUT_DIR)/5_1_grt.odb
layout-route: $(LAYOUT_DIR)/5_route.odb
layout-eco: $(LAYOUT_DIR)/5_2_eco.odb
layout-final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.png \
  $(LAYOUT_DIR)/timing_slow.txt $(LAYOUT_DIR)/timing_fast.txt
layout-gds: $(LAYOUT_DIR)/6_final.gds

# Hash the inputs of a stage: $(call layout_sum,NAME,SOURCES,BUILT)
# The sum file is rewritten only when the content of a script, setting, checkpoint or design file changes,
# so that a stage reruns on changed content and never on a changed date alone.
define layout_sum
$(LAYOUT_SUMS)/$(1).sum: $(2) $(3) layout-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "$(LAYOUT_ENV)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage script and record its log and run time: $(call layout_stage,SCRIPT[,MORE_ENVIRONMENT])
define layout_stage
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if $(LAYOUT_ENV) $(2) $(PNR) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(LAYOUT_LOGS)/$(1).time; \
	else \
	  tail -n 30 $(LAYOUT_LOGS)/$(1).log; echo "layout: $(1) failed, see $(LAYOUT_LOGS)/$(1).log"; exit 1; \
	fi
endef

$(eval $(call layout_sum,floorplan,flow/floorplan.tcl flow/macros.tcl $(LAYOUT_COMMON) $(DESIGN_SDC_FILES),$(DESIGN_NETLIST)))
$(eval $(call layout_sum,pins,flow/$(LAYOUT_PINS_SCRIPT).tcl $(LAYOUT_PINS_INPUTS) $(LAYOUT_COMMON),$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call layout_sum,pdn,flow/pdn.tcl $(LAYOUT_COMMON),$(LAYOUT_DIR)/2_2_pins.odb))
$(eval $(call layout_sum,scan_swap,flow/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call layout_sum,place_global,flow/place_global.tcl $(LAYOUT_COMMON) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/3_scan.odb))
$(eval $(call layout_sum,scan_stitch,flow/scan_stitch.tcl $(LAYOUT_COMMON) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/3_gpl.odb))
$(eval $(call layout_sum,place_detail,flow/place_detail.tcl flow/spares.tcl $(LAYOUT_COMMON) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/3_stitch.odb))
$(eval $(call layout_sum,picture,flow/picture.tcl,$(LAYOUT_DIR)/3_place.odb))
$(eval $(call layout_sum,cts,flow/cts.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/3_place.odb))
$(eval $(call layout_sum,cts_repair,flow/cts_repair.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/4_1_tree.odb))
$(eval $(call layout_sum,cts_hold,flow/cts_hold.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/4_2_repair.odb))
$(eval $(call layout_sum,global_route,flow/global_route.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/4_cts.odb))
$(eval $(call layout_sum,detail_route,flow/detail_route.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/5_1_grt.odb))
# The hold ECO also hashes sign-off's extraction, where there is one, so that a new extraction repeats the ECO
ECO_SPEF_FILES = $(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)
$(eval $(call layout_sum,eco_hold,flow/eco_hold.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/5_route.odb $(ECO_SPEF_FILES)))
$(eval $(call layout_sum,final,flow/final.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/5_2_eco.odb))
$(eval $(call layout_sum,final_timing,flow/final_timing.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES),$(LAYOUT_DIR)/6_final.odb))
$(eval $(call layout_sum,gds,flow/gds_merge.py,$(LAYOUT_DIR)/6_final.def))
$(eval $(call layout_sum,final_picture,flow/picture.tcl,$(LAYOUT_DIR)/6_final.def))

$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_SUMS)/floorplan.sum
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/2_2_pins.odb: $(LAYOUT_SUMS)/pins.sum
	$(call layout_stage,$(LAYOUT_PINS_SCRIPT))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_SUMS)/pdn.sum
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_SUMS)/scan_swap.sum
	$(call layout_stage,scan_swap)

$(LAYOUT_DIR)/3_gpl.odb: $(LAYOUT_SUMS)/place_global.sum
	$(call layout_stage,place_global)

$(LAYOUT_DIR)/3_stitch.odb: $(LAYOUT_SUMS)/scan_stitch.sum
	$(call layout_stage,scan_stitch)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_SUMS)/place_detail.sum
	$(call layout_stage,place_detail)

$(LAYOUT_DIR)/4_1_tree.odb: $(LAYOUT_SUMS)/cts.sum
	$(call layout_stage,cts)

$(LAYOUT_DIR)/4_2_repair.odb: $(LAYOUT_SUMS)/cts_repair.sum
	$(call layout_stage,cts_repair)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_SUMS)/cts_hold.sum
	$(call layout_stage,cts_hold)

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_SUMS)/global_route.sum
	$(call layout_stage,global_route)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_SUMS)/detail_route.sum
	$(call layout_stage,detail_route)

$(LAYOUT_DIR)/5_2_eco.odb: $(LAYOUT_SUMS)/eco_hold.sum
	$(call layout_stage,eco_hold,ECO_PARASITICS=$(abspath $(ECO_PARASITICS)))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_SUMS)/final.sum
	$(call layout_stage,final)

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb ;

# Time the final database one corner at a time in both modes, as sign-off does
$(LAYOUT_DIR)/timing_%.txt: $(LAYOUT_SUMS)/final_timing.sum
	@echo "layout: final timing at $*"
	@$(LAYOUT_ENV) TIMING_CORNER=$* $(PNR) flow/final_timing.tcl > $(LAYOUT_LOGS)/final_timing_$*.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/final_timing_$*.log; exit 1; }
	@grep "^timing: final [a-z]* *$* " $(LAYOUT_LOGS)/final_timing_$*.log | tee $@

# Report the SRAM clocks against the registers at each corner
layout-sram-clock: $(LAYOUT_DIR)/6_final.odb
	@for corner in slow fast; do \
	  $(LAYOUT_ENV) TIMING_CORNER=$$corner $(PNR) flow/sram_clock.tcl > $(LAYOUT_LOGS)/sram_clock_$$corner.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_LOGS)/sram_clock_$$corner.log; exit 1; }; \
	  grep "^sram clock:" $(LAYOUT_LOGS)/sram_clock_$$corner.log; \
	done | tee $(LAYOUT_DIR)/sram_clock.txt

# Merge the routed DEF with the cells' layout
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_SUMS)/gds.sum
	@echo "layout: gds"
	@start=$$(date +%s); \
	if GDS_DESIGN=$(LAYOUT_TOP) GDS_DEF=$(abspath $(LAYOUT_DIR))/6_final.def GDS_OUT=$(abspath $@) \
	  GDS_MACROS="$(LAYOUT_MACROS)" $(GDS_TOOL) flow/gds_merge.py > $(LAYOUT_LOGS)/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(LAYOUT_LOGS)/gds.time; \
	else \
	  tail -n 20 $(LAYOUT_LOGS)/gds.log; rm -f $@; exit 1; \
	fi

# Draw the routed layout from its DEF
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_SUMS)/final_picture.sum
	@echo "layout: final picture"
	@PICTURE_DEF=$(abspath $(LAYOUT_DIR))/6_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/final_picture.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/final_picture.log; exit 1; }

# Draw the placed layout from its DEF
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_SUMS)/picture.sum
	@echo "layout: picture"
	@PICTURE_DEF=$(abspath $(LAYOUT_DIR))/3_place.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/picture.log; exit 1; }

# Hold the floorplan and the stitched design to the floorplan and scan targets
# A level may give the check its own targets, such as CHECK_TARGET_UTILIZATION and CHECK_PIN_ORDER_LEF
LAYOUT_CHECK_ENV ?=
LAYOUT_CHECK = $(LAYOUT_ENV) LIMITS_FILE=$(abspath $(LIMITS_FILE)) $(LAYOUT_CHECK_ENV) $(PNR) flow/check_floorplan.tcl

layout-check: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/3_stitch.odb
	@echo "layout: check of the floorplan"
	@CHECK_DB=$(LAYOUT_DIR)/2_floorplan.odb CHECK_STAGE=floorplan $(LAYOUT_CHECK) > $(LAYOUT_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E "^(MISS|check|Error)" $(LAYOUT_LOGS)/check_floorplan.log; exit 1; }
	@echo "layout: check of the stitched placement"
	@CHECK_DB=$(LAYOUT_DIR)/3_stitch.odb CHECK_STAGE=stitched $(LAYOUT_CHECK) > $(LAYOUT_LOGS)/check_stitch.log 2>&1 \
	  || { grep -E "^(MISS|check|Error)" $(LAYOUT_LOGS)/check_stitch.log; exit 1; }
	@grep -hE "^(pass|check)" $(LAYOUT_LOGS)/check_floorplan.log $(LAYOUT_LOGS)/check_stitch.log

layout-check-placed: $(LAYOUT_DIR)/3_place.odb
	@echo "layout: check of the detailed placement"
	@CHECK_DB=$(LAYOUT_DIR)/3_place.odb CHECK_STAGE=placed $(LAYOUT_CHECK) > $(LAYOUT_LOGS)/check_place.log 2>&1 \
	  || { grep -E "^(MISS|check|Error)" $(LAYOUT_LOGS)/check_place.log; exit 1; }
	@grep -hE "^(pass|check)" $(LAYOUT_LOGS)/check_place.log

# See the check of the detailed placement fail on a case of tests/cases
CHECK_FAULT_CASE ?= tests/cases/layout_turned_bank.tcl

layout-check-placed-fault: $(LAYOUT_DIR)/3_place.odb
	@echo "layout: check of the detailed placement with $(CHECK_FAULT_CASE), which must fail"
	@if CHECK_DB=$(LAYOUT_DIR)/3_place.odb CHECK_STAGE=placed CHECK_CASE=$(abspath $(CHECK_FAULT_CASE)) \
	  $(LAYOUT_CHECK) > $(LAYOUT_LOGS)/check_place_fault.log 2>&1; then \
	  echo "layout: the check passed $(CHECK_FAULT_CASE)"; exit 1; \
	else \
	  grep -E "^MISS" $(LAYOUT_LOGS)/check_place_fault.log || { tail -n 20 $(LAYOUT_LOGS)/check_place_fault.log; exit 1; }; \
	  echo "layout: the check failed on the fault, as it must"; \
	fi

# See the check fail on a turned bank
layout-check-fault: $(LAYOUT_DIR)/2_floorplan.odb
	@echo "layout: check of a floorplan with a turned bank, which must fail"
	@if CHECK_DB=$(LAYOUT_DIR)/2_floorplan.odb CHECK_STAGE=floorplan CHECK_CASE=$(abspath tests/cases/layout_turned_bank.tcl) \
	  $(LAYOUT_CHECK) > $(LAYOUT_LOGS)/check_fault.log 2>&1; then \
	  echo "layout: the check passed a turned bank"; exit 1; \
	else \
	  grep -E "^MISS" $(LAYOUT_LOGS)/check_fault.log; echo "layout: the check failed on the fault, as it must"; \
	fi

# Continuous integration: through global placement and stitching, with the check
layout-ci: layout-check

layout-times:
	@cat $(LAYOUT_LOGS)/*.time

layout-clean:
	rm -rf $(LAYOUT_DIR)

layout-always:

.DEFAULT_GOAL := $(layout_default_goal)
