include = "signoff/slice.limits.toml"
design = "designs/slice.json"

# axi_clk is core_clk divided by two outside the slice, rising with a core edge
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/slice/synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Memories and the hardened cluster
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pea_cluster"
lef = "build/cluster/pea_cluster.lef"
gds = "build/cluster/final.gds"
lib = { slow = "build/cluster/pea_cluster_slow.lib", fast = "build/cluster/pea_cluster_fast.lib", typical = "build/cluster/pea_cluster_typical.lib" }

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins and stitched into chains after synthesis"

# Ports that the specification leaves to the project
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.590]
load_ff = 4.0

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Reserved and unused port bits
[[allow]]
what = "unread_input"
names = ["instr_data[63]", "instr_data[62]", "instr_data[61]", "instr_data[60]", "instr_data[59]"]
reason = "reserved instruction bits, ignored by every element"

[[allow]]
what = "unread_input"
names = ["rtr_in_flit[18]", "rtr_in_flit[17]", "rtr_in_flit[16]", "rtr_in_flit[38]", "rtr_in_flit[37]", "rtr_in_flit[36]", "rtr_in_flit[58]", "rtr_in_flit[57]", "rtr_in_flit[56]", "rtr_in_flit[78]", "rtr_in_flit[77]", "rtr_in_flit[76]"]
reason = "reserved flit bits 18:16 of each chip port, ignored on input"

[[allow]]
what = "constant_output"
names = ["rtr_out_flit[18]", "rtr_out_flit[17]", "rtr_out_flit[16]", "rtr_out_flit[38]", "rtr_out_flit[37]", "rtr_out_flit[36]", "rtr_out_flit[58]", "rtr_out_flit[57]", "rtr_out_flit[56]", "rtr_out_flit[78]", "rtr_out_flit[77]", "rtr_out_flit[76]"]
reason = "reserved flit bits 18:16 of each chip port, sent as zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit aligned; the byte offset within a register is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wdata[17]", "s_axi_wdata[15]", "s_axi_wdata[14]", "s_axi_wdata[13]", "s_axi_wdata[12]", "s_axi_wdata[11]", "s_axi_wdata[10]", "s_axi_wdata[9]", "s_axi_wstrb[3]"]
reason = "no writable register field lies in these bits"
