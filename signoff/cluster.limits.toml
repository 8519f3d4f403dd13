# Cluster partition: limits from the slice specification
kind = "block"
kit = "asap7"

# planned size is about 24,000 cells; this is the ceiling
cells = 48000

# cluster share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at 46% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 12300
