include = ["signoff/cocoara_dsi_compact.limits.toml", "signoff/cocoara_dsi.common.toml", "views/compact/cocoara_dsi.bumps.toml"]
design = "derivatives/compact/design.json"

# Power-virus activity for the sign-off power and drop. A run of its own takes the sustained workload with
# -D power_workload=test=workload.
[vars]
power_workload = "test=virus"

[power]
workload = "$power_workload"

# modes: release 1.0's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The derivative's netlist is release 2.1's RTL, synthesized at 1.111 ns with release 1.0's script and effort
[files]
synth = "build/compact/synth/cocoara_dsi.v"
def = "build/compact/layout/6_final.def"
gds = "build/compact/layout/6_final.gds"

# The derivative is a new layout in a smaller outline, whose pins keep release 1.0's edges and order
[frozen]
start = "build/layout/6_final.def"
keep = ["pin_order"]
reason = "the derivative takes a smaller slot in the chip, whose channels keep release 1.0's order, so each edge keeps release 1.0's pins in their order while the outline, pin places, cells and wires are its own"

# The bump list that the derivative's grid step writes for its outline
[[rebuilt]]
committed = "views/compact/cocoara_dsi.bumps.toml"
built = "build/compact/layout/cocoara_dsi.bumps.toml"

# Abstract LEF that make compact-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact/cocoara_dsi.lef"
built = "build/compact/views/cocoara_dsi.lef"

# Functional timing model at SS that make compact-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact/cocoara_dsi_ss.lib"
built = "build/compact/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make compact-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact/cocoara_dsi_ff.lib"
built = "build/compact/views/cocoara_dsi_ff.lib"

# The bump centres beside the list, for the chip's bump map
[[rebuilt]]
committed = "views/compact/cocoara_dsi.bumps.csv"
built = "build/compact/layout/cocoara_dsi.bumps.csv"
