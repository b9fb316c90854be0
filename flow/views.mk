# Hand-off views of the final layout

# Keep the including makefile's default goal
views_default_goal := $(.DEFAULT_GOAL)

VIEWS_LAYOUT_DIR ?= $(LAYOUT_DIR)
VIEWS_DIR ?= build/views
VIEWS_COMMIT_DIR ?= views
VIEWS_FINAL_DB ?= $(VIEWS_LAYOUT_DIR)/6_final.odb
VIEWS_FUNC_SDC ?= constraints/func.sdc
# The functional constraints and the files of the project that they source, which the model constraints read in place
VIEWS_FUNC_SDC_FILES ?= $(VIEWS_FUNC_SDC)
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_SHIFT_SDC_FILES ?= $(VIEWS_SHIFT_SDC)
# A speed grade names its settings file, which the view sessions read after flow/settings.tcl as its layout did
VIEWS_SETTINGS ?=
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4

VIEWS_MODEL_SDC = $(VIEWS_DIR)/func_model.sdc
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_SCRIPTS = flow/views_setup.tcl $(LAYOUT_CORNERS) $(VIEWS_SETTINGS)
VIEWS_ENV = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(VIEWS_LAYOUT_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
  VIEWS_FINAL_DB=$(abspath $(VIEWS_FINAL_DB)) VIEWS_MODEL_SDC=$(abspath $(VIEWS_MODEL_SDC))$(if $(VIEWS_SETTINGS), \
  LAYOUT_SETTINGS=$(abspath $(VIEWS_SETTINGS)))

VIEWS_COMMITTED = $(LAYOUT_TOP).lef $(LAYOUT_TOP)_ss.lib $(LAYOUT_TOP)_ff.lib
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(LAYOUT_TOP)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(LAYOUT_TOP)_$(mode)_$(corner).sdc))
VIEWS_BUILT = $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED) $(LAYOUT_TOP).v $(LAYOUT_TOP).gds) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_COMPARE = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/compare_$(corner).txt)

.PHONY: views views-commit views-compare

views: $(VIEWS_BUILT) $(VIEWS_DIR)/models.check

# Copy the LEF and the Liberty models into the committed folder
views-commit: views
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/

views-compare: $(VIEWS_COMPARE)
	@cat $^

# The view sessions run on fewer threads than the layout. The setting is private, so that a layout stage that
# the views pull in keeps its own count.
$(VIEWS_BUILT) $(VIEWS_COMPARE): private THREADS = $(VIEWS_THREADS)

# Run a view script: $(call views_stage,SCRIPT,LOG[,MORE_ENVIRONMENT])
define views_stage
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(2)"
	@start=$$(date +%s); \
	if $(VIEWS_ENV) $(3) $(PNR) flow/$(1).tcl > $(VIEWS_LOGS)/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(VIEWS_LOGS)/$(2).time; \
	else \
	  tail -n 30 $(VIEWS_LOGS)/$(2).log; echo "views: $(2) failed, see $(VIEWS_LOGS)/$(2).log"; exit 1; \
	fi
endef

# Functional constraints without driving cells, for the models. The files of the project that they source are read
# in place, so that the models' constraints stand alone; constraints that source none come through line for line.
$(VIEWS_MODEL_SDC): $(VIEWS_FUNC_SDC_FILES) flow/views_model_sdc.tcl
	@mkdir -p $(@D)
	@tclsh flow/views_model_sdc.tcl $(VIEWS_FUNC_SDC) > $@.read || { rm -f $@.read; exit 1; }
	@grep -v '^[[:space:]]*set_driving_cell' $@.read > $@; status=$$?; rm -f $@.read; exit $$status
	@if grep -n '^[^#]*set_driving_cell' $@; then echo "views: $@ still sets driving cells"; rm -f $@; exit 1; fi
	@if grep -nE '^[[:space:]]*source[[:space:]]+([^/[:space:]]|$(CURDIR)/)' $@; then \
	  echo "views: $@ still sources a file of the project"; rm -f $@; exit 1; \
	fi

$(VIEWS_DIR)/$(LAYOUT_TOP).lef: flow/views_lef.tcl $(VIEWS_SCRIPTS) $(VIEWS_FINAL_DB)
	$(call views_stage,views_lef,lef)

# Each corner in a session of its own, which extracts the corner's parasitics and writes its model
$(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib $(VIEWS_DIR)/$(LAYOUT_TOP)_%.spef: flow/views_lib.tcl $(VIEWS_SCRIPTS) $(VIEWS_MODEL_SDC) \
  $(VIEWS_FINAL_DB)
	$(call views_stage,views_lib,lib_$*,VIEWS_CORNER=$*)

# Each mode's constraints at each corner, resolved, and checked to read no file of the machine
define views_sdc_rule
$(VIEWS_DIR)/$(LAYOUT_TOP)_$(1)_$(2).sdc: flow/views_sdc.tcl $(VIEWS_SCRIPTS) $(3) $(4) $(VIEWS_DIR)/$(LAYOUT_TOP)_$(2).spef
	$$(call views_stage,views_sdc,sdc_$(1)_$(2),VIEWS_CORNER=$(2) VIEWS_MODE=$(1) VIEWS_MODE_SDC=$(abspath $(3)))
	@if grep -nE '^[[:space:]]*source[[:space:]]|/opt/$(if $(FLOW_HOME),|$(FLOW_HOME))' $$@; then \
	  echo "views: $$@ reads files of the machine"; rm -f $$@; exit 1; \
	fi
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,func,$(corner),$(VIEWS_FUNC_SDC),$(VIEWS_FUNC_SDC_FILES))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,shift,$(corner),$(VIEWS_SHIFT_SDC),$(VIEWS_SHIFT_SDC_FILES))))

# The final netlist, with its scan flops and chain ports
$(VIEWS_DIR)/$(LAYOUT_TOP).v: $(VIEWS_LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	@grep -q 'SDF' $< && grep -q 'scan_out' $< || { echo "views: $< has no scan flops or chains"; exit 1; }
	cp $< $@

$(VIEWS_DIR)/$(LAYOUT_TOP).gds: $(VIEWS_LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# See the slow and fast models hold the same arcs, the fast one with clearly shorter clock-to-output
$(VIEWS_DIR)/models.check: flow/views_check.tcl flow/views_liberty.tcl $(VIEWS_MODEL_SDC) \
  $(VIEWS_DIR)/$(LAYOUT_TOP)_ss.lib $(VIEWS_DIR)/$(LAYOUT_TOP)_ff.lib
	@tclsh flow/views_check.tcl $(VIEWS_DIR)/$(LAYOUT_TOP)_ss.lib $(VIEWS_DIR)/$(LAYOUT_TOP)_ff.lib $(VIEWS_MODEL_SDC) \
	  > $@.log || { cat $@.log; exit 1; }
	@mv $@.log $@
	@grep -v "views: reading" $@

# Compare each model's port arcs with timing on the final database, a corner a session
$(VIEWS_DIR)/compare_%.txt: flow/views_compare.tcl flow/views_liberty.tcl $(VIEWS_SCRIPTS) $(VIEWS_MODEL_SDC) \
  $(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib
	$(call views_stage,views_compare,compare_$*,VIEWS_CORNER=$*)

.DEFAULT_GOAL := $(views_default_goal)
