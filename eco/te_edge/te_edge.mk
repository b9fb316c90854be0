# Release 1.1: TE edge select, as a functional ECO on the release 1.0 layout

# Keep the including makefile's default goal
te_edge_default_goal := $(.DEFAULT_GOAL)

TE_EDGE_DIR = build/te_edge
TE_EDGE_PATCH = eco/te_edge/te_edge.patch
TE_EDGE_SRC = $(TE_EDGE_DIR)/src
TE_EDGE_BASE_DIRS = rtl sim tb model tests design.json
TE_EDGE_BASE = $(sort $(shell find $(TE_EDGE_BASE_DIRS) -type f 2>/dev/null))

TE_EDGE_SYNTH_DIR = $(TE_EDGE_DIR)/synth
TE_EDGE_NETLIST = $(TE_EDGE_SYNTH_DIR)/$(TOP).v

.PHONY: te-edge-src te-edge-synth

$(TE_EDGE_SYNTH_DIR)/registers.tsv: $(TE_EDGE_NETLIST) ;

te-edge-src: $(TE_EDGE_SRC)/applied.sum
te-edge-synth: $(TE_EDGE_NETLIST)

# Copy the sources and apply the patch when the patch or a source changes in content
$(TE_EDGE_DIR)/base.sum: $(TE_EDGE_PATCH) $(TE_EDGE_BASE) always
	@mkdir -p $(@D)
	@sha256sum $(TE_EDGE_PATCH) $(TE_EDGE_BASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TE_EDGE_SRC)/applied.sum: $(TE_EDGE_DIR)/base.sum
	@echo "te_edge: applying $(TE_EDGE_PATCH) to a copy of the sources in $(TE_EDGE_SRC)"
	@rm -rf $(TE_EDGE_SRC).new
	@mkdir -p $(TE_EDGE_SRC).new
	@cp -r --parents $(TE_EDGE_BASE) $(TE_EDGE_SRC).new/
	@patch -p1 --no-backup-if-mismatch -s -d $(TE_EDGE_SRC).new < $(TE_EDGE_PATCH)
	@ls $(TE_EDGE_SRC).new/rtl/*.v | sed 's|$(TE_EDGE_SRC).new/|$(TE_EDGE_SRC)/|' > $(TE_EDGE_SRC).new/rtl.list
	@rm -rf $(TE_EDGE_SRC)
	@mv $(TE_EDGE_SRC).new $(TE_EDGE_SRC)
	@cd $(TE_EDGE_SRC) && sha256sum $$(find . -type f ! -name applied.sum | sort) > applied.sum

# Synthesize the patched copy with the same script and constraints
$(TE_EDGE_SYNTH_DIR)/inputs.sum: $(TE_EDGE_SRC)/applied.sum $(SYNTH_SDC) tools/synth.tcl tools/tools.mk always
	@mkdir -p $(@D)
	@sha256sum $$(cat $(TE_EDGE_SRC)/rtl.list) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TE_EDGE_NETLIST): $(TE_EDGE_SYNTH_DIR)/inputs.sum
	@echo "synthesis: $(TOP) with the TE edge select"
	$(SYNTH) $(TOP) $(SYNTH_SDC) $(TE_EDGE_SYNTH_DIR) $(SYNTH_THREADS) $$(cat $(TE_EDGE_SRC)/rtl.list) \
	  > $(TE_EDGE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(TE_EDGE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -m1 "cells" $(TE_EDGE_SYNTH_DIR)/cells.rpt

# ECO layout on the release 1.0 database
TE_EDGE_LAYOUT = $(TE_EDGE_DIR)/layout
TE_EDGE_START = $(LAYOUT_DIR)/6_final.odb
TE_EDGE_EDITS = $(TE_EDGE_LAYOUT)/edits.txt
TE_EDGE_ENV = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT)) \
  DESIGN_SDC=$(abspath $(DESIGN_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) FUNC_SDC=$(abspath $(FUNC_SDC)) \
  ECO_START_DB=$(abspath $(TE_EDGE_START)) ECO_START_CHAINS=$(abspath $(LAYOUT_DIR)/scan_chains.txt) \
  ECO_EDITS=$(abspath $(TE_EDGE_EDITS)) ECO_PREFIX=eco_te_edge ECO_SPLICE_AFTER='u_csr_regs.ctrl[1]$$_SDFF_PP0_'
TE_EDGE_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(LAYOUT_MACROS)))
TE_EDGE_LIB = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
  $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,$(group)_$(vt)_SS_nldm_2*.lib.gz))))

.PHONY: te-edge-edits te-edge-layout te-edge-frozen te-edge-picture

te-edge-edits: $(TE_EDGE_EDITS)
te-edge-layout: $(TE_EDGE_LAYOUT)/frozen.toml $(TE_EDGE_LAYOUT)/6_final.odb $(TE_EDGE_LAYOUT)/6_final.gds $(TE_EDGE_LAYOUT)/6_final.png \
  $(TE_EDGE_LAYOUT)/timing_slow.txt $(TE_EDGE_LAYOUT)/timing_fast.txt

# Hash the inputs of an ECO stage, so that it reruns on changed content alone: $(call te_edge_sum,NAME,INPUTS)
define te_edge_sum
$(TE_EDGE_LAYOUT)/sums/$(1).sum: $(2) layout-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(TE_EDGE_ENV)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run an ECO stage: $(call te_edge_stage,SCRIPT)
define te_edge_stage
	@mkdir -p $(TE_EDGE_LAYOUT)/logs
	@echo "te_edge: $(1)"
	@start=$$(date +%s); \
	if $(TE_EDGE_ENV) $(PNR) flow/$(1).tcl > $(TE_EDGE_LAYOUT)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(TE_EDGE_LAYOUT)/logs/$(1).time; \
	  grep "^eco:" $(TE_EDGE_LAYOUT)/logs/$(1).log | grep -v -e "eco: added" -e "eco: changed" | tail -n 12; \
	else \
	  tail -n 30 $(TE_EDGE_LAYOUT)/logs/$(1).log; echo "te_edge: $(1) failed, see $(TE_EDGE_LAYOUT)/logs/$(1).log"; exit 1; \
	fi
endef

TE_EDGE_STAGE_COMMON = flow/eco_common.tcl $(LAYOUT_CORNERS) $(DESIGN_SDC_FILES)
$(eval $(call te_edge_sum,edits,scripts/eco_cones.py $(SYNTH_DIR)/registers.tsv $(TE_EDGE_NETLIST) \
  $(TE_EDGE_SYNTH_DIR)/registers.tsv $(LAYOUT_DIR)/6_final.v))
$(eval $(call te_edge_sum,eco_patch,flow/eco_patch.tcl $(TE_EDGE_STAGE_COMMON) $(TE_EDGE_EDITS) $(TE_EDGE_START) \
  $(LAYOUT_DIR)/scan_chains.txt))
$(eval $(call te_edge_sum,eco_setup,flow/eco_setup.tcl $(TE_EDGE_STAGE_COMMON) $(TE_EDGE_LAYOUT)/7_1_patch.odb))
$(eval $(call te_edge_sum,eco_hold,flow/eco_hold.tcl $(TE_EDGE_STAGE_COMMON) $(TE_EDGE_LAYOUT)/5_route.odb))
$(eval $(call te_edge_sum,final,flow/final.tcl $(TE_EDGE_STAGE_COMMON) $(TE_EDGE_LAYOUT)/5_2_eco.odb))
$(eval $(call te_edge_sum,final_timing,flow/final_timing.tcl $(TE_EDGE_STAGE_COMMON) $(TE_EDGE_LAYOUT)/6_final.odb))
$(eval $(call te_edge_sum,gds,flow/gds_merge.py $(TE_EDGE_LAYOUT)/6_final.def))
$(eval $(call te_edge_sum,picture,flow/picture.tcl $(TE_EDGE_LAYOUT)/6_final.def))
$(eval $(call te_edge_sum,frozen,scripts/eco_frozen.py $(TE_EDGE_LAYOUT)/7_1_patch.odb))

# Find the changed cones, from the release 1.0 netlists to the new one
$(TE_EDGE_EDITS): $(TE_EDGE_LAYOUT)/sums/edits.sum
	@mkdir -p $(@D)
	@echo "te_edge: changed cones"
	@python3 scripts/eco_cones.py --old $(LAYOUT_DIR)/6_final.v --new $(TE_EDGE_NETLIST) \
	  --old-registers $(SYNTH_DIR)/registers.tsv --new-registers $(TE_EDGE_SYNTH_DIR)/registers.tsv \
	  --lef $(TE_EDGE_LEF) --lib $(TE_EDGE_LIB) --prefix eco_te_edge --scan-ports 'scan_out*' \
	  --edits $@.new > $(@D)/edits.log 2>&1 || { tail -n 20 $(@D)/edits.log; exit 1; }
	@grep -v "changed u_" $(@D)/edits.log | tail -n 5
	@mv $@.new $@

$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_stitch.odb ;

# Start from the signed-off release 1.0 database alone, whose hashes eco/te_edge/start.sha256 keeps
$(TE_EDGE_LAYOUT)/start.ok: eco/te_edge/start.sha256 $(TE_EDGE_START) $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	@sha256sum --quiet -c eco/te_edge/start.sha256 \
	  || { echo "te_edge: $(LAYOUT_DIR) differs from the signed-off release 1.0 database"; exit 1; }
	@touch $@

# Patch and route, repair setup on the patch, then take the flow's own hold ECO and final stages
$(TE_EDGE_LAYOUT)/7_1_patch.odb: $(TE_EDGE_LAYOUT)/sums/eco_patch.sum | $(TE_EDGE_LAYOUT)/start.ok
	$(call te_edge_stage,eco_patch)

$(TE_EDGE_LAYOUT)/5_route.odb: $(TE_EDGE_LAYOUT)/sums/eco_setup.sum
	$(call te_edge_stage,eco_setup)

$(TE_EDGE_LAYOUT)/5_2_eco.odb: $(TE_EDGE_LAYOUT)/sums/eco_hold.sum
	$(call te_edge_stage,eco_hold)

$(TE_EDGE_LAYOUT)/6_final.odb: $(TE_EDGE_LAYOUT)/sums/final.sum
	$(call te_edge_stage,final)

$(TE_EDGE_LAYOUT)/6_final.def $(TE_EDGE_LAYOUT)/6_final.v $(TE_EDGE_LAYOUT)/6_final.spef: $(TE_EDGE_LAYOUT)/6_final.odb ;

# Time the ECO database one corner at a time in both modes
$(TE_EDGE_LAYOUT)/timing_%.txt: $(TE_EDGE_LAYOUT)/sums/final_timing.sum
	@echo "te_edge: final timing at $*"
	@$(TE_EDGE_ENV) TIMING_CORNER=$* $(PNR) flow/final_timing.tcl > $(TE_EDGE_LAYOUT)/logs/final_timing_$*.log 2>&1 \
	  || { tail -n 30 $(TE_EDGE_LAYOUT)/logs/final_timing_$*.log; exit 1; }
	@grep "^timing: final [a-z]* *$* " $(TE_EDGE_LAYOUT)/logs/final_timing_$*.log | tee $@

$(TE_EDGE_LAYOUT)/6_final.gds: $(TE_EDGE_LAYOUT)/sums/gds.sum
	@echo "te_edge: gds"
	@GDS_DESIGN=$(LAYOUT_TOP) GDS_DEF=$(abspath $(TE_EDGE_LAYOUT))/6_final.def GDS_OUT=$(abspath $@) \
	  GDS_MACROS="$(LAYOUT_MACROS)" $(GDS_TOOL) flow/gds_merge.py > $(TE_EDGE_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TE_EDGE_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }

$(TE_EDGE_LAYOUT)/6_final.png: $(TE_EDGE_LAYOUT)/sums/picture.sum
	@echo "te_edge: final picture"
	@PICTURE_DEF=$(abspath $(TE_EDGE_LAYOUT))/6_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(TE_EDGE_LAYOUT)/logs/final_picture.log 2>&1 \
	  || { tail -n 20 $(TE_EDGE_LAYOUT)/logs/final_picture.log; exit 1; }

# Draw the cells that the ECO added and swept over the layout
te-edge-picture: scripts/eco_picture.py scripts/draw_layout.py $(TE_EDGE_LAYOUT)/6_final.def
	@mkdir -p $(TE_EDGE_DIR)/reports
	@python3 scripts/eco_picture.py --start $(LAYOUT_DIR)/6_final.def --final $(TE_EDGE_LAYOUT)/6_final.def \
	  --added $(TE_EDGE_LAYOUT)/reports/eco_added.txt --swept $(TE_EDGE_LAYOUT)/reports/eco_swept.txt \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(LAYOUT_MACROS))) \
	  --out $(TE_EDGE_DIR)/reports/eco_cells.txt
	@DRAW_TABLE=$(TE_EDGE_DIR)/reports/eco_cells.txt DRAW_PNG=$(TE_EDGE_DIR)/reports/eco_cells.png \
	  $(DRAW_TOOL) scripts/draw_layout.py

# Except exactly the swept gates and the new registers from the frozen layout
$(TE_EDGE_LAYOUT)/frozen.toml: $(TE_EDGE_LAYOUT)/sums/frozen.sum
	@python3 scripts/eco_frozen.py --start $(LAYOUT_DIR)/6_final.def --swept $(TE_EDGE_LAYOUT)/reports/eco_swept.txt \
	  --added $(TE_EDGE_LAYOUT)/reports/eco_added.txt --prefix eco_te_edge --out $@

te-edge-frozen: $(TE_EDGE_LAYOUT)/frozen.toml
	cp $< signoff/cocoara_dsi_te_edge.frozen.toml

# Sign-off runs of the ECO, each with its own output folder
TE_EDGE_CONFIG = signoff/$(TOP)_te_edge.toml

.PHONY: te-edge-function te-edge-signoff-run

te-edge-function: te-edge-src
	signoff run $(TE_EDGE_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_te_edge_function

# The ECO's whole run waits for release 1.0's, so that one whole sign-off runs at a time
te-edge-signoff-run: te-edge-src te-edge-layout te-edge-views | signoff-run
	signoff run $(TE_EDGE_CONFIG) --out build/signoff_te_edge $(SIGNOFF_FLAGS)

.DEFAULT_GOAL := $(te_edge_default_goal)

include eco/te_edge/checks.mk
