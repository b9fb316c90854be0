# Block views in a one-instance top

TOP_CHECK_VIEWS ?= views/1ghz
TOP_CHECK_LAYOUT ?= build/1ghz/layout
TOP_CHECK_SDC ?= constraints/1ghz/func.sdc
TOP_CHECK_DIR ?= build/1ghz/top
TOP_CHECK_THREADS ?= 2

# Route and time the views in a top against the block's netlist, then see a buried pin and a missing arc fail:
# $(call top_check,VIEWS,LAYOUT,CONSTRAINTS,OUTPUT)
define top_check
	PNR="$(PNR)" tests/top/run.sh $(1) $(2) $(3) $(4)
	PNR="$(PNR)" tests/top/run.sh --fault $(1) $(2) $(3) $(4)/fault
endef

.PHONY: top-check grade-top update-done-top

top-check grade-top: private THREADS = $(TOP_CHECK_THREADS)

top-check:
	$(call top_check,$(TOP_CHECK_VIEWS),$(TOP_CHECK_LAYOUT),$(TOP_CHECK_SDC),$(TOP_CHECK_DIR))

# Release 2.0
grade-top:
	$(call top_check,views/1ghz,build/1ghz/layout,constraints/1ghz/func.sdc,build/1ghz/top)

# Release 2.1
update-done-top: private THREADS = $(TOP_CHECK_THREADS)
update-done-top: update-done-views
	$(call top_check,views/1ghz_update_done,build/update_done/layout,constraints/1ghz/func.sdc,build/update_done/top)
