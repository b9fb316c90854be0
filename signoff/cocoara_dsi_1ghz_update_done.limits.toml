# Cocoara-DSI limits, release 2.1: the 1 GHz grade with the update-done interrupt, in release 2.0's outline, pins and bumps
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

# Static drop scales with current, so 3% at 1.25 times the power-virus power is 2.4% at the virus power itself.
[limits]
ir_drop_pct = 2.4

# signals to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One core period bounds every crossing, which the TE-to-decision latency of six core cycles relies on.
[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ppi_clk"
modes = ["func"]
period_ns = 3.555
uncertainty_ns = [0.008, 0.107]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets stay as at 900 MHz, because the wires outside the block do not get shorter

# composer stream
[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# pass-through, west and east
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]

# PPI links, from the ppi_clk pin because the PHY samples on its own clock
[[timing.port]]
name = "ppi0_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"

[[timing.port]]
name = "ppi1_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"

# register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# SRAM power at one access a cycle, estimated because the models carry none: 6 and 2 mW at 900 MHz, the same
# energy per access at 1 GHz
[power.macro_mw]
fakeram_256x128 = 6.667
fakeram7_128x64 = 2.222
fakeram7_256x32 = 2.222

# one PPI word each byte-clock cycle inside a long packet, on the slower link of every run that measures it
[[goal]]
figure = "bench_min_ppi_word_rate_pct"
min = 100.0

# the outline and pins of release 1.0, so that release 2.1 drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 37063.0
