include = ["signoff/cocoara_dsi.limits.toml", "signoff/cocoara_dsi.common.toml", "signoff/cocoara_dsi.bumps.toml", "signoff/cocoara_dsi_te_edge.frozen.toml"]
design = "eco/te_edge/design.json"

# Power-virus activity for the sign-off power and drop. A run of its own takes the sustained workload with
# -D power_workload=test=workload.
[vars]
power_workload = "test=virus"

[power]
workload = "$power_workload"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO's netlist is the patched RTL's, synthesized with the release 1.0 script
[files]
synth = "build/te_edge/synth/cocoara_dsi.v"
def = "build/te_edge/layout/6_final.def"
gds = "build/te_edge/layout/6_final.gds"

# ECO size, bounded from the patch's own count: 42 gates and 2 flops from the cone comparison and up to 15 more for
# setup and hold repair, 21 gates swept, and about 200 nets, those of the new, swept and resized cells with the
# clock and scan nets that the new flops join
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "nets_rerouted"
max = 250

# The committed frozen table is the one that the ECO's patch stage writes
[[rebuilt]]
committed = "signoff/cocoara_dsi_te_edge.frozen.toml"
built = "build/te_edge/layout/frozen.toml"

# Abstract LEF that make te-edge-views writes from the ECO layout
[[rebuilt]]
committed = "views/te_edge/cocoara_dsi.lef"
built = "build/te_edge/views/cocoara_dsi.lef"

# Functional timing model at SS that make te-edge-views writes from the ECO layout
[[rebuilt]]
committed = "views/te_edge/cocoara_dsi_ss.lib"
built = "build/te_edge/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make te-edge-views writes from the ECO layout
[[rebuilt]]
committed = "views/te_edge/cocoara_dsi_ff.lib"
built = "build/te_edge/views/cocoara_dsi_ff.lib"
