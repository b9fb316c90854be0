# Layout settings of the 1 GHz grade, read after flow/settings.tcl

# Repair
set setup_margin 0.0

# Pins
# Copy release 1.0's pins from its committed abstract, so that the grade drops into the same place in the chip.
set pin_source_lef [file join [file dirname $::env(FLOW_DIR)] views cocoara_dsi.lef]
