# Store lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the 22,000-cell estimate
cells = 44000

[limits]
# Lane share of the 2.5% static drop per rail; the engine takes 1.9%.
# The first split was 0.8% and 1.7%, made before the lane measured 0.37%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

# Core clock, 1.05 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 52% utilisation of the routed lane (4,284 um2 of cells and
# 7,022 um2 of macros over a 1:1.5 core of 21,742 um2, 0.54 um core margin),
# with room for row and site rounding
[[goal]]
figure = "die_area_um2"
max = 22200
