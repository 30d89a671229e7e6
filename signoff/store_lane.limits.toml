# Store lane partition: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: twice the 22,000-cell estimate, at TRACKED_OPS = 4
cells = 44000

[limits]
# Lane share of the 2.5% static drop per rail; the engine takes 1.7%
ir_drop_pct = 0.8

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
