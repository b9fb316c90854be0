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

# The release's netlist is the patched RTL's, synthesized at 1.000 ns with the grade's script and effort, and laid
# out with the grade's flow and settings
[files]
synth = "build/update_done/synth/cocoara_dsi.v"
def = "build/update_done/layout/6_final.def"
gds = "build/update_done/layout/6_final.gds"

# A new layout that takes release 2.0's place in the chip
[frozen]
start = "build/1ghz/layout/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 drops into release 2.0's place in the chip, so its outline, pins and pin order are release 2.0's, while its cells, clock trees and wires are its own"

# The release's grid step writes release 1.0's bumps and feed points for the same outline
[[rebuilt]]
committed = "signoff/cocoara_dsi.bumps.toml"
built = "build/update_done/layout/cocoara_dsi.bumps.toml"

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
