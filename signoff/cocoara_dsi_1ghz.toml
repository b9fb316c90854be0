include = ["signoff/cocoara_dsi_1ghz.limits.toml", "signoff/cocoara_dsi.common.toml", "signoff/cocoara_dsi.bumps.toml"]
design = "grades/1ghz/design.json"

# Power-virus activity for the sign-off power and drop. A run of its own takes the sustained workload with
# -D power_workload=test=workload.
[vars]
power_workload = "test=virus"

[power]
workload = "$power_workload"

# modes: release 1.0's constraints, with every bound of one core period at the grade's 1.000 ns
[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

# The grade's netlist is the patched RTL's, synthesized at 1.000 ns with the release's script
[files]
synth = "build/1ghz/synth/cocoara_dsi.v"
def = "build/1ghz/layout/6_final.def"
gds = "build/1ghz/layout/6_final.gds"

# The grade is a new layout that takes release 1.0's place in the chip
[frozen]
start = "build/layout/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into release 1.0's place in the chip, so its outline, pins and pin order are release 1.0's, while its cells, clock trees and wires are its own"

# The grade's grid step writes release 1.0's bumps and feed points for the same outline
[[rebuilt]]
committed = "signoff/cocoara_dsi.bumps.toml"
built = "build/1ghz/layout/cocoara_dsi.bumps.toml"

# Abstract LEF that make grade-views writes from the grade's layout
[[rebuilt]]
committed = "views/1ghz/cocoara_dsi.lef"
built = "build/1ghz/views/cocoara_dsi.lef"

# Functional timing model at SS that make grade-views writes from the grade's layout
[[rebuilt]]
committed = "views/1ghz/cocoara_dsi_ss.lib"
built = "build/1ghz/views/cocoara_dsi_ss.lib"

# Functional timing model at FF that make grade-views writes from the grade's layout
[[rebuilt]]
committed = "views/1ghz/cocoara_dsi_ff.lib"
built = "build/1ghz/views/cocoara_dsi_ff.lib"
