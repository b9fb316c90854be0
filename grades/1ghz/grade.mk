# Release 2.0: the 1 GHz grade, a new layout of the release 1.1 sources at a core period of 1.000 ns

# Keep the including makefile's default goal
grade_default_goal := $(.DEFAULT_GOAL)

GRADE_DIR = build/1ghz
GRADE_SRC = $(TE_EDGE_SRC)
GRADE_CONFIG = signoff/$(TOP)_1ghz.toml
GRADE_LIMITS = signoff/$(TOP)_1ghz.limits.toml
GRADE_LAYOUT = $(GRADE_DIR)/layout
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_SDC_FILES = constraints/func.sdc constraints/flow.sdc constraints/shift.sdc constraints/1ghz/func.sdc \
  constraints/1ghz/flow.sdc constraints/1ghz/shift.sdc

# High effort met the period by the synthesis estimate, where the default effort missed it by 19 ps
GRADE_SYNTH_EFFORT = high

# The release's synthesis and layout rules, run on the patched copy with the grade's constraints, settings and folders
GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_SDC=constraints/1ghz/func.sdc \
  SYNTH_SDC_FILES="constraints/1ghz/func.sdc constraints/func.sdc" SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
  LAYOUT_DIR=$(GRADE_LAYOUT) DESIGN_SDC=constraints/1ghz/flow.sdc FUNC_SDC=constraints/1ghz/func.sdc \
  SHIFT_SDC=constraints/1ghz/shift.sdc \
  DESIGN_SDC_FILES="$(GRADE_SDC_FILES)" LAYOUT_SETTINGS=grades/1ghz/settings.tcl LIMITS_FILE=$(GRADE_LIMITS) \
  LAYOUT_PINS_SCRIPT=pins_copy LAYOUT_PINS_INPUTS=views/$(TOP).lef \
  RTL="$$(xargs < $(GRADE_SRC)/rtl.list)"

.PHONY: grade-synth grade-place-global grade-place grade-check-floorplan grade-layout grade-check-placed grade-equivalence-stitch grade-start-timing \
  grade-function grade-early \
  grade-signoff-run

grade-synth: te-edge-src
	@$(GRADE_MAKE) synth

grade-place-global: te-edge-src
	@$(GRADE_MAKE) place-global

grade-place: te-edge-src
	@$(GRADE_MAKE) place

grade-check-floorplan: te-edge-src
	@$(GRADE_MAKE) check-floorplan

grade-layout: te-edge-src
	@$(GRADE_MAKE) layout

# The files that later rules read come from the layout's sub-make, which has their own rules. Sub-makes that
# start once the layout is built take GRADE_LAYOUT_READY, so that they never build it beside another.
ifeq ($(LAYOUT_DIR)$(GRADE_LAYOUT_READY),$(filter-out $(GRADE_LAYOUT),$(LAYOUT_DIR)))
GRADE_LAYOUT_FILES = $(addprefix $(GRADE_LAYOUT)/,6_final.odb 6_final.def 6_final.v 6_final.gds scan_chains.txt \
  $(TOP).bumps.csv $(TOP).bumps.toml)

$(GRADE_LAYOUT_FILES): grade-layout ;

# The own checks read the grade's synthesized netlist and register record, which the same sub-make writes
GRADE_SYNTH_FILES = $(addprefix $(GRADE_SYNTH_DIR)/,$(TOP).v registers.tsv)

$(GRADE_SYNTH_FILES): grade-layout ;
endif

# Hold the grade's detailed placement and its spare cells to the floorplan targets, then see a spare in the bank
# row's band fail
grade-check-placed: te-edge-src
	@$(GRADE_MAKE) layout-check-placed
	@$(GRADE_MAKE) layout-check-placed-fault CHECK_FAULT_CASE=tests/cases/layout_spare_in_band.tcl

# Prove the stitched netlist equal to the patched RTL
grade-equivalence-stitch: te-edge-src
	@$(GRADE_MAKE) equivalence EQUIV_WORK=$(GRADE_DIR)/eq

# Time release 1.1's final database at the grade's period, with its own parasitics, as the grade's starting point
GRADE_START = $(GRADE_DIR)/start

grade-start-timing: te-edge-layout
	@mkdir -p $(GRADE_START)
	@ln -sfn $(abspath $(TE_EDGE_LAYOUT))/6_final.odb $(GRADE_START)/6_final.odb
	@ln -sfn $(abspath $(TE_EDGE_LAYOUT))/6_final.spef $(GRADE_START)/6_final.spef
	@echo "grade: release 1.1's final database at the grade's period, slow corner"
	@FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(GRADE_START)) FUNC_SDC=$(abspath constraints/1ghz/func.sdc) \
	  SHIFT_SDC=$(abspath constraints/1ghz/shift.sdc) TIMING_CORNER=slow TIMING_SLACK_FLOOR=-1000000 $(PNR) flow/final_timing.tcl \
	  > $(GRADE_START)/timing_slow.log 2>&1 || { tail -n 20 $(GRADE_START)/timing_slow.log; exit 1; }
	@grep -E "^timing: final_(func|shift) core_clk" $(GRADE_START)/timing_slow.log

# Sign-off runs of the grade, each with its own output folder
grade-function: te-edge-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_1ghz_function

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_LAYOUT)/3_place.def --out build/signoff_1ghz_early

# The grade's whole run waits for release 1.1's, so that one whole sign-off runs at a time
grade-signoff-run: grade-layout grade-views | te-edge-signoff-run
	signoff run $(GRADE_CONFIG) --out build/signoff_1ghz $(SIGNOFF_FLAGS)

.DEFAULT_GOAL := $(grade_default_goal)

include grades/1ghz/checks.mk
