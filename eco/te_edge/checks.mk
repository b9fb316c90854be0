# Release 1.1: own checks and hand-off views of the ECO layout

# Keep the including makefile's default goal
te_edge_checks_default_goal := $(.DEFAULT_GOAL)

TE_EDGE_CHECKS = $(TE_EDGE_DIR)/checks
TE_EDGE_FINAL = $(TE_EDGE_LAYOUT)/6_final
TE_EDGE_CHECK_THREADS ?= 4
TE_EDGE_CHECK_SOURCES ?= $(TE_EDGE_CHECKS)/links
TE_EDGE_CHECK_SYNTH ?= te-edge-synth
TE_EDGE_CHECK_LAYOUT ?= $(TE_EDGE_FINAL).odb $(TE_EDGE_LAYOUT)/$(LAYOUT_TOP).bumps.csv
TE_EDGE_CHECK_SOURCE_DIRS = $(TE_EDGE_BASE_DIRS)
TE_EDGE_CHECK_LOGS = $(TE_EDGE_LAYOUT)/logs
# The core period of constraints/func.sdc, at which the TE latency bench simulates
TE_EDGE_PERIOD_NS = 1.111
TE_EDGE_LAYOUT_CHECK_ENV = LIMITS_FILE=$(abspath $(LIMITS_FILE))
TE_EDGE_CHECK_ENV = LAYOUT_DIR=$(abspath $(TE_EDGE_LAYOUT))

.PHONY: te-edge-views te-edge-views-commit

# The project's own checks on the ECO layout, from a folder of links that stands the patched copy beside the
# repository's constraints, limits, scripts and tool hooks
own_checks_release := TE_EDGE
own_checks_targets := te-edge
own_checks_name := te_edge
include tests/own_checks.mk

# Take release 1.0's bumps, once the ECO is seen to have left the grid as it was
$(TE_EDGE_LAYOUT)/$(LAYOUT_TOP).bumps.csv: $(LAYOUT_DIR)/6_final.def $(TE_EDGE_FINAL).def
	@old=$$(awk '/^SPECIALNETS/,/^END SPECIALNETS/' $(LAYOUT_DIR)/6_final.def | sha256sum); \
	new=$$(awk '/^SPECIALNETS/,/^END SPECIALNETS/' $(TE_EDGE_FINAL).def | sha256sum); \
	if ! grep -q '^SPECIALNETS' $(TE_EDGE_FINAL).def || [ "$$old" != "$$new" ]; then \
	  echo "te_edge: the grid of $(TE_EDGE_FINAL).def differs from release 1.0's, so its bumps do not apply"; exit 1; \
	fi
	cp $(LAYOUT_DIR)/$(LAYOUT_TOP).bumps.csv $@

# Hand-off views of the ECO database, with release 1.0's rules and scripts in folders of their own
TE_EDGE_VIEWS = VIEWS_LAYOUT_DIR=$(TE_EDGE_LAYOUT) VIEWS_DIR=$(TE_EDGE_DIR)/views VIEWS_COMMIT_DIR=views/te_edge

te-edge-views: $(TE_EDGE_FINAL).odb $(TE_EDGE_FINAL).gds
	@echo "te_edge: hand-off views of $(TE_EDGE_FINAL).odb in $(TE_EDGE_DIR)/views"
	@$(MAKE) --no-print-directory views $(TE_EDGE_VIEWS)

te-edge-views-commit: te-edge-views
	@$(MAKE) --no-print-directory views-commit $(TE_EDGE_VIEWS)

.DEFAULT_GOAL := $(te_edge_checks_default_goal)
