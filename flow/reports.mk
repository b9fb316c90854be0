# Layout reports and pictures

# Keep the including makefile's default goal
reports_default_goal := $(.DEFAULT_GOAL)

REPORT_DIR ?= build/reports
REPORT_DB ?= $(or $(LAYOUT_DIR),build/layout)/6_final.odb
REPORT_DEF ?= $(REPORT_DB:.odb=.def)
REPORT_TREE_DEF ?= $(dir $(REPORT_DB))4_cts.def
REPORT_PICTURE_TOOL ?= openroad -no_init -no_splash -exit
DRAW_TOOL ?= klayout -zz -r
REPORT_ENV = FLOW_DIR=$(abspath flow)
REPORT_LOGS = $(REPORT_DIR)/logs
UNITS_ENV = REPORT_TABLE=$(abspath $(REPORT_DIR))/units_shapes.txt
CLOCK_BAND_ENV = REPORT_TABLE=$(abspath $(REPORT_DIR))/clock_band_shapes.txt REPORT_TEXT=$(abspath $(REPORT_DIR))/clock_band.txt
BUFFERS_ENV = REPORT_TEXT=$(abspath $(REPORT_DIR))/buffers.txt REPORT_TREE_DEF=$(abspath $(REPORT_TREE_DEF))

.PHONY: unit-picture clock-band buffer-report reports

# Keep the analysis to four threads, whatever the layout runs with
unit-picture clock-band buffer-report: THREADS = 4

reports: unit-picture clock-band buffer-report

# Run a report script on a layout and record its log and run time: $(call report_run,NAME,TOOL,LAYOUT,ENVIRONMENT)
define report_run
	@mkdir -p $(REPORT_LOGS)
	@test -f $(3) || { echo "reports: no layout at $(3)"; exit 1; }
	@echo "reports: $(1) on $(3)"
	@start=$$(date +%s); \
	if $(REPORT_ENV) REPORT_LAYOUT=$(abspath $(3)) $(4) $(2) flow/$(1).tcl > $(REPORT_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORT_LOGS)/$(1).time; \
	else \
	  tail -n 20 $(REPORT_LOGS)/$(1).log; echo "reports: $(1) failed, see $(REPORT_LOGS)/$(1).log"; exit 1; \
	fi
endef

# Draw a shape table: $(call report_draw,TABLE,PICTURE[,SMALL_PICTURE])
define report_draw
	@DRAW_TABLE=$(1) DRAW_PNG=$(2) DRAW_SMALL_PNG=$(3) $(DRAW_TOOL) scripts/draw_layout.py > $(REPORT_LOGS)/draw_$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 20 $(REPORT_LOGS)/draw_$(notdir $(basename $(2))).log; exit 1; }
	@cat $(REPORT_LOGS)/draw_$(notdir $(basename $(2))).log
endef

# Placed cells coloured by unit, at full size and small
unit-picture:
	@rm -f $(REPORT_DIR)/units.png $(REPORT_DIR)/units_small.png $(REPORT_DIR)/units_shapes.txt
	$(call report_run,picture_units,$(REPORT_PICTURE_TOOL),$(REPORT_DEF),$(UNITS_ENV))
	@sed -n "/^class /,/^macro /p" $(REPORT_LOGS)/picture_units.log
	$(call report_draw,$(REPORT_DIR)/units_shapes.txt,$(REPORT_DIR)/units.png,$(REPORT_DIR)/units_small.png)

# Clock buffers per clock inside the pass-through band and in all
clock-band:
	@rm -f $(REPORT_DIR)/clock_band.txt $(REPORT_DIR)/clock_band.png $(REPORT_DIR)/clock_band_shapes.txt
	$(call report_run,report_clock_band,$(REPORT_PICTURE_TOOL),$(REPORT_DEF),$(CLOCK_BAND_ENV))
	@cat $(REPORT_DIR)/clock_band.txt
	$(call report_draw,$(REPORT_DIR)/clock_band_shapes.txt,$(REPORT_DIR)/clock_band.png)

# Hold buffers by endpoint class, with the cell counts
buffer-report:
	@rm -f $(REPORT_DIR)/buffers.txt
	$(call report_run,report_buffers,$(PNR),$(REPORT_DB),$(BUFFERS_ENV))
	@cat $(REPORT_DIR)/buffers.txt

.DEFAULT_GOAL := $(reports_default_goal)
