# Scan, reset and threshold voltage checks

SCAN_NETLIST ?= $(LAYOUT_DIR)/3_stitch.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SLVT_INPUT ?= $(LAYOUT_DIR)/3_place.def

.PHONY: scan-shift reset-x slvt-share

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
