include = ["signoff/cocoara_dsi.limits.toml", "signoff/cocoara_dsi.common.toml", "signoff/cocoara_dsi.bumps.toml"]
design = "design.json"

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

[files]
synth = "build/synth/cocoara_dsi.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# The committed bump list is the one that the grid step writes for the frozen outline
[[rebuilt]]
committed = "signoff/cocoara_dsi.bumps.toml"
built = "build/layout/cocoara_dsi.bumps.toml"

# Abstract LEF that make views writes from the final layout
[[rebuilt]]
committed = "views/cocoara_dsi.lef"
built = "build/views/cocoara_dsi.lef"

# Functional timing model at SS that make views writes from the final layout
[[rebuilt]]
committed = "views/cocoara_dsi_ss.lib"
built = "build/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make views writes from the final layout
[[rebuilt]]
committed = "views/cocoara_dsi_ff.lib"
built = "build/views/cocoara_dsi_ff.lib"
