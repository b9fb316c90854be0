include = ["signoff/cocoara_dsi_compact_lp.limits.toml", "signoff/cocoara_dsi.common.toml", "views/compact/cocoara_dsi.bumps.toml"]
design = "derivatives/compact_lp/design.json"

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

# The derivative's netlist is release 2.1's RTL with the gating patch, synthesized at 1.111 ns with release 1.0's
# script and effort
[files]
synth = "build/compact_lp/synth/cocoara_dsi.v"
def = "build/compact_lp/layout/6_final.def"
gds = "build/compact_lp/layout/6_final.gds"

# The derivative drops into release 3.0's slot, so outline, pins and pin order are release 3.0's
[frozen]
start = "build/compact/layout/6_final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the low-power derivative replaces release 3.0 in the same slot of the cost-reduced chip, so its outline, every pin and each edge's order stay release 3.0's while cells and wires are its own"

# Release 3.0's bump list and map, which the derivative's grid step writes again for the same outline
[[rebuilt]]
committed = "views/compact/cocoara_dsi.bumps.toml"
built = "build/compact_lp/layout/cocoara_dsi.bumps.toml"

[[rebuilt]]
committed = "views/compact/cocoara_dsi.bumps.csv"
built = "build/compact_lp/layout/cocoara_dsi.bumps.csv"

# Abstract LEF that make compact-lp-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact_lp/cocoara_dsi.lef"
built = "build/compact_lp/views/cocoara_dsi.lef"

# Functional timing model at SS that make compact-lp-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact_lp/cocoara_dsi_ss.lib"
built = "build/compact_lp/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make compact-lp-views writes from the derivative's layout
[[rebuilt]]
committed = "views/compact_lp/cocoara_dsi_ff.lib"
built = "build/compact_lp/views/cocoara_dsi_ff.lib"
