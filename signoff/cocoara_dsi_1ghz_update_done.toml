include = ["signoff/cocoara_dsi_1ghz_update_done.limits.toml", "signoff/cocoara_dsi.common.toml", "signoff/cocoara_dsi.bumps.toml"]
design = "eco/update_done/design.json"

# Power-virus activity for the sign-off power and drop. A run of its own takes the sustained workload with
# -D power_workload=test=workload.
[vars]
power_workload = "test=virus"

[power]
workload = "$power_workload"

# modes: the grade's constraints
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

# The release's netlist is the patched RTL's, synthesized at 1.000 ns with the grade's script and effort
[files]
synth = "build/update_done/synth/cocoara_dsi.v"
def = "build/update_done/layout/6_final.def"
gds = "build/update_done/layout/6_final.gds"

# A metal-only change on the grade's final layout
[frozen]
start = "build/1ghz/layout/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.1 is made in metal only on release 2.0's routed database, so that its base layers, clock tree, pins and outline are reused"

# No cell is added, removed or resized in a metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets, bounded from the trial mapping's 123: the new nets, each tapped net, the scan links and the
# tie nets of the groups used, with about 15% more for a later mapping that takes other spares
[[goal]]
figure = "nets_rerouted"
max = 140

# The grade's grid step wrote release 1.0's bumps, which release 2.1 keeps
[[rebuilt]]
committed = "signoff/cocoara_dsi.bumps.toml"
built = "build/1ghz/layout/cocoara_dsi.bumps.toml"

# Abstract LEF that make update-done-views writes from the release's layout
[[rebuilt]]
committed = "views/1ghz_update_done/cocoara_dsi.lef"
built = "build/update_done/views/cocoara_dsi.lef"

# Functional timing model at SS that make update-done-views writes from the release's layout
[[rebuilt]]
committed = "views/1ghz_update_done/cocoara_dsi_ss.lib"
built = "build/update_done/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make update-done-views writes from the release's layout
[[rebuilt]]
committed = "views/1ghz_update_done/cocoara_dsi_ff.lib"
built = "build/update_done/views/cocoara_dsi_ff.lib"
