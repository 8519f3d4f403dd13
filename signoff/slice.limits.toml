# Slice top: limits from the slice specification
kind = "block"
kit = "asap7"

# planned size of the top alone is about 12,000 cells; this is the ceiling
cells = 24000

# slice share of the 3% static drop; the cluster holds the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge
[[timing.port]]
name = "instr_*"
modes = ["func"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ortree_*"
modes = ["func"]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East edge
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stg_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# All four edges
[[timing.port]]
name = "xnet_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload at six elements per cluster: one operation per element per cycle
[[goal]]
figure = "bench_element_ops_per_cycle"
min = 24.0

# Full reload of 24 KB at six elements per cluster: first to last accepted staging input beat, plus one
[[goal]]
figure = "bench_reload_cycles"
max = 3072

# Outline from four clusters at 46% starting utilization, two 12 um channels, the spine and the edge ring
[[goal]]
figure = "die_area_um2"
max = 74500
