include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth.v"
odb = "build/cluster/final.odb"
gds = "build/cluster/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Memories; the staging banks belong to the slice RTL that the testbench runs
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins and stitched into chains after synthesis"

# Reserved instruction bits
[[allow]]
what = "unread_input"
names = ["instr_data[63]", "instr_data[62]", "instr_data[61]", "instr_data[60]", "instr_data[59]"]
reason = "reserved instruction bits 63 to 59, ignored by every element"

# Port budgets from the slice (derived in the specification)
# The west word of local row 2 is slice row 2 or 3, next to the spine.
[[timing.port]]
name = [
  "xnet_w_out[32]", "xnet_w_out[33]", "xnet_w_out[34]", "xnet_w_out[35]", "xnet_w_out[36]", "xnet_w_out[37]", "xnet_w_out[38]", "xnet_w_out[39]",
  "xnet_w_out[40]", "xnet_w_out[41]", "xnet_w_out[42]", "xnet_w_out[43]", "xnet_w_out[44]", "xnet_w_out[45]", "xnet_w_out[46]", "xnet_w_out[47]",
]
output_ns = [0.0, 0.866]

[[timing.port]]
name = "xnet_*"
input_ns = [0.0, 0.776]
output_ns = [0.0, 0.806]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "instr_*"
input_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "row_*"
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "up_*"
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dn_*"
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "or_*"
output_ns = [0.0, 0.353]
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.353]
driver = "BUFx2_ASAP7_75t_R"

# Scan outputs are read only in shift, and keep the spine's budget
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.353]
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.200]
output_ns = [0.0, 2.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
