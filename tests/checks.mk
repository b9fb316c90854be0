# Scan, reset and threshold voltage checks

SCAN_NETLIST ?= $(LAYOUT_DIR)/3_stitch.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SLVT_INPUT ?= $(LAYOUT_DIR)/3_place.def

.PHONY: scan-shift reset-x slvt-share reset-crossing

# Shift a pattern through every scan chain of the netlist, then see a broken link fail
scan-shift: $(LAYOUT_DIR)/3_stitch.odb
	tests/scan/run.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)
	tests/scan/run.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --fault

# Reset the RTL from an unknown state, then see a missing core reset fail
reset-x:
	tests/reset_x/run.sh
	tests/reset_x/run.sh --fault

# Hold SLVT to its share of the cells, then see a generated placement over the limit fail
slvt-share: $(LAYOUT_DIR)/3_place.odb
	python3 scripts/slvt_share.py $(SLVT_INPUT)
	python3 scripts/slvt_share.py --fault

# The link reset crossing check reads the standard cells at the slow corner and the SRAM macros
RESET_CROSSING_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_CROSSING_LIB = $(foreach vt,R L SL,$(wildcard $(addprefix $(RESET_CROSSING_LIB_DIR)/asap7sc7p5t_,\
  $(addsuffix _$(vt)VT_SS_nldm_2*.lib.gz,AO INVBUF OA SIMPLE))) \
  $(RESET_CROSSING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(addprefix $(RESET_CROSSING_LIB_DIR)/,$(addsuffix .lib,$(LAYOUT_MACROS)))
RESET_CROSSING = python3 scripts/reset_crossing.py --lib $(RESET_CROSSING_LIB) --netlist
RESET_CROSSING_CASE = tests/cases/reset_crossing_bad.v

# Run the check on the fault case, which must find the count and the clock gate that take the asynchronous copy:
# $(call reset_crossing_case,NAME,LOG)
define reset_crossing_case
@mkdir -p $(dir $(2))
@echo "$(1): reset crossing of $(RESET_CROSSING_CASE), which must fail"
@status=0; $(RESET_CROSSING) $(RESET_CROSSING_CASE) > $(2) 2>&1 || status=$$?; \
if [ $$status -ne 1 ]; then cat $(2); echo "$(1): the check ended with $$status on the fault case, not 1"; exit 1; fi; \
for name in 'u_packetizer0.done\[0\]' 'u_packetizer0.done\[1\]' 'u_packetizer0.u_report_gate.u_cell'; do \
  grep -q "^reset crossing: fault: [a-z ]* $$name " $(2) \
    || { cat $(2); echo "$(1): $$name is not among the faults"; exit 1; }; \
done
@tail -n 1 $(2)
@echo "$(1): the check failed on the fault case, as it must"
endef

# See a count that takes the link reset's asynchronous copy in its next state fail, then trace the copy into the
# registers of the synthesized netlist
reset-crossing: $(DESIGN_NETLIST)
	$(call reset_crossing_case,reset_crossing,build/reset_crossing/case.log)
	@echo "reset_crossing: link reset crossing in $(DESIGN_NETLIST)"
	@$(RESET_CROSSING) $(DESIGN_NETLIST)
