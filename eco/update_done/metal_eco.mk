# Release 2.1 as a metal-only ECO on release 2.0's routed database

# The Makefile does not include these rules. They built release 2.1 on the spare cells of release 2.0's layout up to
# commit 3611445, and need the sources, scripts and make rules of that commit.

# The ECO stages run on the grade's final database
UPDATE_DONE_LAYOUT = $(UPDATE_DONE_DIR)/layout
UPDATE_DONE_START = $(GRADE_LAYOUT)
UPDATE_DONE_ENV = FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(UPDATE_DONE_LAYOUT)) \
  LAYOUT_SETTINGS=$(abspath grades/1ghz/settings.tcl) DESIGN_SDC=$(abspath constraints/1ghz/flow.sdc) \
  FUNC_SDC=$(abspath constraints/1ghz/func.sdc) SHIFT_SDC=$(abspath constraints/1ghz/shift.sdc) \
  ECO_START_DB=$(abspath $(UPDATE_DONE_START))/6_final.odb ECO_START_CHAINS=$(abspath $(UPDATE_DONE_START))/scan_chains.txt \
  ECO_GATES=$(abspath eco/update_done/gates.tcl) ECO_TAPS=$(abspath $(UPDATE_DONE_LAYOUT))/taps.tcl \
  ECO_PREFIX=eco_update_done \
  ECO_LOAD_DEF=$(abspath $(UPDATE_DONE_LAYOUT))/7_2_route.def
UPDATE_DONE_COMMON = $(LAYOUT_CORNERS) grades/1ghz/settings.tcl constraints/1ghz/flow.sdc constraints/1ghz/func.sdc \
  constraints/1ghz/shift.sdc constraints/flow.sdc constraints/func.sdc constraints/shift.sdc

# Hash the inputs of a stage, so that it reruns on changed content alone: $(call update_done_sum,NAME,INPUTS)
define update_done_sum
$(UPDATE_DONE_LAYOUT)/sums/$(1).sum: $(2) layout-always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(UPDATE_DONE_ENV)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run a layout stage: $(call update_done_stage,SCRIPT)
define update_done_stage
	@mkdir -p $(UPDATE_DONE_LAYOUT)/logs
	@echo "update_done: $(1)"
	@start=$$(date +%s); \
	if $(UPDATE_DONE_ENV) $(PNR) flow/$(1).tcl > $(UPDATE_DONE_LAYOUT)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(UPDATE_DONE_LAYOUT)/logs/$(1).time; \
	  grep "^eco map: [0-9]" $(UPDATE_DONE_LAYOUT)/logs/$(1).log | tail -n 3; \
	else \
	  tail -n 30 $(UPDATE_DONE_LAYOUT)/logs/$(1).log; echo "update_done: $(1) failed, see $(UPDATE_DONE_LAYOUT)/logs/$(1).log"; exit 1; \
	fi
endef

$(eval $(call update_done_sum,count,scripts/eco_cones.py $(GRADE_SYNTH_DIR)/registers.tsv $(UPDATE_DONE_NETLIST) \
  $(UPDATE_DONE_SYNTH_DIR)/registers.tsv $(GRADE_LAYOUT)/6_final.v))
$(eval $(call update_done_sum,taps,scripts/eco_taps.py scripts/eco_cones.py eco/update_done/functions.txt \
  $(GRADE_SYNTH_DIR)/registers.tsv $(GRADE_LAYOUT)/6_final.v))
$(eval $(call update_done_sum,eco_map,flow/eco_map.tcl flow/eco_common.tcl eco/update_done/gates.tcl $(UPDATE_DONE_COMMON) \
  $(UPDATE_DONE_LAYOUT)/taps.tcl $(GRADE_LAYOUT)/6_final.odb $(GRADE_LAYOUT)/scan_chains.txt))
$(eval $(call update_done_sum,eco_route,flow/eco_route.tcl scripts/eco_splice.py $(UPDATE_DONE_COMMON) \
  $(UPDATE_DONE_LAYOUT)/7_1_map.def $(UPDATE_DONE_LAYOUT)/changed_nets.txt $(UPDATE_DONE_LAYOUT)/7_1_map.proved))
$(eval $(call update_done_sum,eco_load,flow/eco_load.tcl $(UPDATE_DONE_COMMON) $(UPDATE_DONE_LAYOUT)/7_2_route.def))
$(eval $(call update_done_sum,final,flow/final.tcl $(UPDATE_DONE_COMMON) $(UPDATE_DONE_LAYOUT)/5_2_eco.odb))
$(eval $(call update_done_sum,final_timing,flow/final_timing.tcl $(UPDATE_DONE_COMMON) $(UPDATE_DONE_LAYOUT)/6_final.odb))
$(eval $(call update_done_sum,gds,flow/gds_merge.py $(UPDATE_DONE_LAYOUT)/6_final.def))
$(eval $(call update_done_sum,picture,flow/picture.tcl $(UPDATE_DONE_LAYOUT)/6_final.def))

ifeq ($(UPDATE_DONE_BUILD),1)
# Count the change from the patched netlist against the grade's final one, its unused spare cells left out
$(UPDATE_DONE_LAYOUT)/count.txt: $(UPDATE_DONE_LAYOUT)/sums/count.sum
	@echo "update_done: the change in the patched netlist"
	@python3 scripts/eco_cones.py --old $(GRADE_LAYOUT)/6_final.v --new $(UPDATE_DONE_NETLIST) \
	  --old-registers $(GRADE_SYNTH_DIR)/registers.tsv --new-registers $(UPDATE_DONE_SYNTH_DIR)/registers.tsv \
	  --lef $(TE_EDGE_LEF) --lib $(TE_EDGE_LIB) --prefix eco_update_done --scan-ports 'scan_out*' \
	  --skip-cells 'spare_*' --edits $(UPDATE_DONE_LAYOUT)/count_edits.txt > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	@grep -v "changed u_" $@.new | tail -n 9
	@mv $@.new $@

# Find the existing nets that carry the functions the change reads, then map the change onto spare cells, route the
# changed nets with every other net held, and splice their wiring back
$(UPDATE_DONE_LAYOUT)/taps.tcl: $(UPDATE_DONE_LAYOUT)/sums/taps.sum
	@mkdir -p $(UPDATE_DONE_LAYOUT)/logs
	@echo "update_done: existing nets for the functions of eco/update_done/functions.txt"
	@python3 scripts/eco_taps.py --netlist $(GRADE_LAYOUT)/6_final.v --registers $(GRADE_SYNTH_DIR)/registers.tsv \
	  --lef $(TE_EDGE_LEF) --lib $(TE_EDGE_LIB) --functions eco/update_done/functions.txt --skip-cells 'spare_*' \
	  --out $@.new > $(UPDATE_DONE_LAYOUT)/logs/taps.log 2>&1 || { tail -n 20 $(UPDATE_DONE_LAYOUT)/logs/taps.log; exit 1; }
	@tail -n 1 $(UPDATE_DONE_LAYOUT)/logs/taps.log
	@mv $@.new $@

$(UPDATE_DONE_LAYOUT)/7_1_map.odb: $(UPDATE_DONE_LAYOUT)/sums/eco_map.sum
	$(call update_done_stage,eco_map)

$(addprefix $(UPDATE_DONE_LAYOUT)/,7_1_map.def 7_1_map.v changed_nets.txt spares_used.txt scan_chains.txt): \
  $(UPDATE_DONE_LAYOUT)/7_1_map.odb ;

# Prove the mapped netlist equal to the patched RTL, with each used spare flop under its register's name, before
# any wire is drawn. The route waits for the proof.
$(UPDATE_DONE_LAYOUT)/7_1_map_named.v: scripts/spare_rename.py $(UPDATE_DONE_LAYOUT)/7_1_map.odb \
  $(UPDATE_DONE_SYNTH_DIR)/registers.tsv
	@python3 scripts/spare_rename.py --netlist $(UPDATE_DONE_LAYOUT)/7_1_map.v --used $(UPDATE_DONE_LAYOUT)/spares_used.txt \
	  --registers $(UPDATE_DONE_SYNTH_DIR)/registers.tsv --out $@

$(UPDATE_DONE_LAYOUT)/7_1_map.proved: $(UPDATE_DONE_LAYOUT)/7_1_map_named.v
	@echo "update_done: equivalence of the mapped netlist with the patched RTL"
	@$(EQUIV) -top $(TOP) -netlist $(abspath $<) -hints $(abspath $(UPDATE_DONE_SYNTH_DIR))/stages \
	  -work $(UPDATE_DONE_DIR)/eq_map $$(cat $(UPDATE_DONE_SRC)/rtl.list) > $(UPDATE_DONE_LAYOUT)/logs/eq_map.log 2>&1 \
	  || { tail -n 20 $(UPDATE_DONE_LAYOUT)/logs/eq_map.log; exit 1; }
	@tail -n 1 $(UPDATE_DONE_LAYOUT)/logs/eq_map.log
	@touch $@

$(UPDATE_DONE_LAYOUT)/7_2_route.def: $(UPDATE_DONE_LAYOUT)/sums/eco_route.sum
	@mkdir -p $(UPDATE_DONE_LAYOUT)/logs
	@echo "update_done: route the changed nets"
	@$(UPDATE_DONE_ENV) ECO_ROUTE_DEF=$(abspath $(UPDATE_DONE_LAYOUT))/7_1_map.def \
	  ECO_ROUTE_NETS=$(abspath $(UPDATE_DONE_LAYOUT))/changed_nets.txt \
	  ECO_ROUTE_OUT=$(abspath $(UPDATE_DONE_LAYOUT))/7_2_scratch.def $(PNR) flow/eco_route.tcl \
	  > $(UPDATE_DONE_LAYOUT)/logs/eco_route.log 2>&1 || { tail -n 30 $(UPDATE_DONE_LAYOUT)/logs/eco_route.log; exit 1; }
	@grep -E "^eco route:" $(UPDATE_DONE_LAYOUT)/logs/eco_route.log | tail -n 4
	@python3 scripts/eco_splice.py $(UPDATE_DONE_LAYOUT)/7_1_map.def $(UPDATE_DONE_LAYOUT)/7_2_scratch.def \
	  $(UPDATE_DONE_LAYOUT)/changed_nets.txt $@.new > $(UPDATE_DONE_LAYOUT)/logs/eco_splice.log 2>&1 \
	  || { tail -n 20 $(UPDATE_DONE_LAYOUT)/logs/eco_splice.log; exit 1; }
	@tail -n 2 $(UPDATE_DONE_LAYOUT)/logs/eco_splice.log
	@mv $@.new $@

$(UPDATE_DONE_LAYOUT)/5_2_eco.odb: $(UPDATE_DONE_LAYOUT)/sums/eco_load.sum
	$(call update_done_stage,eco_load)

$(UPDATE_DONE_LAYOUT)/6_final.odb: $(UPDATE_DONE_LAYOUT)/sums/final.sum
	$(call update_done_stage,final)

$(addprefix $(UPDATE_DONE_LAYOUT)/,6_final.def 6_final.v 6_final.spef): $(UPDATE_DONE_LAYOUT)/6_final.odb ;

# Keep release 2.0's bumps, which feed the unchanged grid
$(UPDATE_DONE_LAYOUT)/$(LAYOUT_TOP).bumps.csv: $(GRADE_LAYOUT)/$(LAYOUT_TOP).bumps.csv
	@mkdir -p $(@D)
	cp $< $@

# Name each used spare flop of the final netlist as synthesis named its register, so that the own equivalence check
# pairs them by name
$(UPDATE_DONE_LAYOUT)/6_final_named.v: scripts/spare_rename.py $(UPDATE_DONE_LAYOUT)/6_final.odb \
  $(UPDATE_DONE_SYNTH_DIR)/registers.tsv
	@python3 scripts/spare_rename.py --netlist $(UPDATE_DONE_LAYOUT)/6_final.v --used $(UPDATE_DONE_LAYOUT)/spares_used.txt \
	  --registers $(UPDATE_DONE_SYNTH_DIR)/registers.tsv --out $@ > $(UPDATE_DONE_LAYOUT)/logs/spare_rename.log

# Time the ECO database one corner at a time in both modes, with every slack reported and none judged here: sign-off
# judges slack, and a miss stands in its pending list
$(UPDATE_DONE_LAYOUT)/timing_%.txt: $(UPDATE_DONE_LAYOUT)/sums/final_timing.sum
	@echo "update_done: final timing at $*"
	@$(UPDATE_DONE_ENV) TIMING_CORNER=$* TIMING_SLACK_FLOOR=-1000000 $(PNR) flow/final_timing.tcl \
	  > $(UPDATE_DONE_LAYOUT)/logs/final_timing_$*.log 2>&1 \
	  || { tail -n 30 $(UPDATE_DONE_LAYOUT)/logs/final_timing_$*.log; exit 1; }
	@grep "^timing: final [a-z]* *$* " $(UPDATE_DONE_LAYOUT)/logs/final_timing_$*.log > $@
	@test $$(wc -l < $@) -eq 2 || { echo "update_done: no timing lines for both modes at $*"; rm -f $@; exit 1; }
	@cat $@

# The corners share the stage's constraint log, so they run in turn
$(UPDATE_DONE_LAYOUT)/timing_fast.txt: $(UPDATE_DONE_LAYOUT)/timing_slow.txt

$(UPDATE_DONE_LAYOUT)/6_final.gds: $(UPDATE_DONE_LAYOUT)/sums/gds.sum
	@echo "update_done: gds"
	@GDS_DESIGN=$(LAYOUT_TOP) GDS_DEF=$(abspath $(UPDATE_DONE_LAYOUT))/6_final.def GDS_OUT=$(abspath $@) \
	  GDS_MACROS="$(LAYOUT_MACROS)" $(GDS_TOOL) flow/gds_merge.py > $(UPDATE_DONE_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(UPDATE_DONE_LAYOUT)/logs/gds.log; rm -f $@; exit 1; }

$(UPDATE_DONE_LAYOUT)/6_final.png: $(UPDATE_DONE_LAYOUT)/sums/picture.sum
	@echo "update_done: final picture"
	@PICTURE_DEF=$(abspath $(UPDATE_DONE_LAYOUT))/6_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) flow/picture.tcl > $(UPDATE_DONE_LAYOUT)/logs/final_picture.log 2>&1 \
	  || { tail -n 20 $(UPDATE_DONE_LAYOUT)/logs/final_picture.log; exit 1; }

# Draw the used spares and the rerouted nets over the layout
$(UPDATE_DONE_DIR)/reports/spares.png: scripts/spare_picture.py scripts/draw_layout.py $(UPDATE_DONE_LAYOUT)/6_final.def \
  $(UPDATE_DONE_LAYOUT)/spares_used.txt $(UPDATE_DONE_LAYOUT)/changed_nets.txt
	@mkdir -p $(@D)
	@python3 scripts/spare_picture.py --def $(UPDATE_DONE_LAYOUT)/6_final.def --used $(UPDATE_DONE_LAYOUT)/spares_used.txt \
	  --nets $(UPDATE_DONE_LAYOUT)/changed_nets.txt \
	  --lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(LAYOUT_MACROS))) \
	  --title "Release 2.1: spare cells and rerouted nets on the release 2.0 layout" --out $(@D)/spares.txt
	@DRAW_TABLE=$(@D)/spares.txt DRAW_PNG=$@ $(DRAW_TOOL) scripts/draw_layout.py

else
UPDATE_DONE_BUILT = $(addprefix $(UPDATE_DONE_LAYOUT)/,count.txt taps.tcl 7_1_map.odb 7_1_map.def 7_1_map.v changed_nets.txt \
  spares_used.txt scan_chains.txt 7_1_map_named.v 7_1_map.proved 7_2_route.def 5_2_eco.odb 6_final.odb 6_final.def \
  6_final.v 6_final.spef 6_final_named.v $(LAYOUT_TOP).bumps.csv timing_slow.txt timing_fast.txt 6_final.gds 6_final.png)

$(UPDATE_DONE_BUILT): update-done-layout ;
endif

UPDATE_DONE_LAYOUT_FILES = $(addprefix $(UPDATE_DONE_LAYOUT)/,count.txt 6_final.odb 6_final.gds 6_final.png timing_slow.txt \
  timing_fast.txt 6_final_named.v $(LAYOUT_TOP).bumps.csv)

# The ECO's files come from a sub-make of their own, which starts once the grade's layout and the patched synthesis
# are built, so that no second make builds them beside the first
UPDATE_DONE_MAKE = $(MAKE) --no-print-directory GRADE_LAYOUT_READY=1 UPDATE_DONE_BUILD=1

update-done-layout: grade-layout update-done-synth
	@$(UPDATE_DONE_MAKE) $(UPDATE_DONE_LAYOUT_FILES)

update-done-count: grade-layout update-done-synth
	@$(UPDATE_DONE_MAKE) $(UPDATE_DONE_LAYOUT)/count.txt

update-done-map: grade-layout update-done-synth
	@$(UPDATE_DONE_MAKE) $(UPDATE_DONE_LAYOUT)/7_1_map.odb

update-done-map-equivalence: grade-layout update-done-synth
	@$(UPDATE_DONE_MAKE) $(UPDATE_DONE_LAYOUT)/7_1_map.proved

update-done-picture: update-done-layout
	@$(UPDATE_DONE_MAKE) $(UPDATE_DONE_DIR)/reports/spares.png

