include = "signoff/slice.limits.toml"
design = "designs/slice_eco.json"

# axi_clk is core_clk divided by two outside the slice, rising with a core edge
related_clocks = [["core_clk", "axi_clk"]]

# The ECO revision: patched RTL, its synthesized netlist and the changed layout
[files]
synth = "build/slice_eco/synth.v"
odb = "build/slice_eco/final.odb"
gds = "build/slice_eco/final.gds"

# The clusters and the clock tree stay as the base left them
# The ECO adds cells beside the allocator and the AXI slave, and hangs its
# nine new flops on two ungated core_clk leaves.
[frozen]
start = "build/slice/final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
except = ["u_router_stage2.refusal_count_q*", "u_axi_slave.starved_q*"]
reason = "the guard's counters and the sticky STARVED flop are new sinks of existing core_clk leaves"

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
report = "build/cluster_signoff/report.json"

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
output_ns = [0.0, 0.400]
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

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[30]", "s_axi_rdata[26]"]
reason = "every register reads 0 in bits 30 and 26: ID holds 0 there, and no other register has a field above bit 24"

# Reset synchronizers
# Each reset is released through a two-stage synchronizer of its own, whose
# output resets the registers synchronously.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_control.u_core_rst_sync.sync_q"]
modes = ["func"]
reason = "asynchronous core reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_clock_control.u_axi_rst_sync.sync_q"]
modes = ["func"]
reason = "asynchronous AXI reset, released through its two-stage synchronizer"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one root clock branch to another; open while the clock of the branch before is low, so a shift bit crosses whatever the skew between the branches"

# Chip feed points
# The chip's M8 straps cross the slice's M7 straps. VDD and VSS each have an
# M8 strap every 43.2 um, VDD from 10.8 um and VSS from 32.4 um, and each
# crossing is a feed point: on the M7 straps every 10.8 um, on the pair
# that runs along the west cluster column's center line (VSS at 44.180 um,
# VDD at 44.884 um), and on the east column's center-line VSS strap at
# 136.996 um, beside the regular VDD strap at 137.7 um that stands on that
# line (centers of the straps).
[power]
sources.VDD = [
  ["M7", 8.1, 10.8], ["M7", 18.9, 10.8], ["M7", 29.7, 10.8], ["M7", 40.5, 10.8], ["M7", 51.3, 10.8], ["M7", 62.1, 10.8], ["M7", 72.9, 10.8], ["M7", 83.7, 10.8], ["M7", 94.5, 10.8], ["M7", 105.3, 10.8], ["M7", 116.1, 10.8], ["M7", 126.9, 10.8], ["M7", 137.7, 10.8], ["M7", 148.5, 10.8], ["M7", 159.3, 10.8], ["M7", 170.1, 10.8], ["M7", 180.9, 10.8], ["M7", 44.884, 10.8],
  ["M7", 8.1, 54.0], ["M7", 18.9, 54.0], ["M7", 29.7, 54.0], ["M7", 40.5, 54.0], ["M7", 51.3, 54.0], ["M7", 62.1, 54.0], ["M7", 72.9, 54.0], ["M7", 83.7, 54.0], ["M7", 94.5, 54.0], ["M7", 105.3, 54.0], ["M7", 116.1, 54.0], ["M7", 126.9, 54.0], ["M7", 137.7, 54.0], ["M7", 148.5, 54.0], ["M7", 159.3, 54.0], ["M7", 170.1, 54.0], ["M7", 180.9, 54.0], ["M7", 44.884, 54.0],
  ["M7", 8.1, 97.2], ["M7", 18.9, 97.2], ["M7", 29.7, 97.2], ["M7", 40.5, 97.2], ["M7", 51.3, 97.2], ["M7", 62.1, 97.2], ["M7", 72.9, 97.2], ["M7", 83.7, 97.2], ["M7", 94.5, 97.2], ["M7", 105.3, 97.2], ["M7", 116.1, 97.2], ["M7", 126.9, 97.2], ["M7", 137.7, 97.2], ["M7", 148.5, 97.2], ["M7", 159.3, 97.2], ["M7", 170.1, 97.2], ["M7", 180.9, 97.2], ["M7", 44.884, 97.2],
  ["M7", 8.1, 140.4], ["M7", 18.9, 140.4], ["M7", 29.7, 140.4], ["M7", 40.5, 140.4], ["M7", 51.3, 140.4], ["M7", 62.1, 140.4], ["M7", 72.9, 140.4], ["M7", 83.7, 140.4], ["M7", 94.5, 140.4], ["M7", 105.3, 140.4], ["M7", 116.1, 140.4], ["M7", 126.9, 140.4], ["M7", 137.7, 140.4], ["M7", 148.5, 140.4], ["M7", 159.3, 140.4], ["M7", 170.1, 140.4], ["M7", 180.9, 140.4], ["M7", 44.884, 140.4],
  ["M7", 8.1, 183.6], ["M7", 18.9, 183.6], ["M7", 29.7, 183.6], ["M7", 40.5, 183.6], ["M7", 51.3, 183.6], ["M7", 62.1, 183.6], ["M7", 72.9, 183.6], ["M7", 83.7, 183.6], ["M7", 94.5, 183.6], ["M7", 105.3, 183.6], ["M7", 116.1, 183.6], ["M7", 126.9, 183.6], ["M7", 137.7, 183.6], ["M7", 148.5, 183.6], ["M7", 159.3, 183.6], ["M7", 170.1, 183.6], ["M7", 180.9, 183.6], ["M7", 44.884, 183.6],
  ["M7", 8.1, 226.8], ["M7", 18.9, 226.8], ["M7", 29.7, 226.8], ["M7", 40.5, 226.8], ["M7", 51.3, 226.8], ["M7", 62.1, 226.8], ["M7", 72.9, 226.8], ["M7", 83.7, 226.8], ["M7", 94.5, 226.8], ["M7", 105.3, 226.8], ["M7", 116.1, 226.8], ["M7", 126.9, 226.8], ["M7", 137.7, 226.8], ["M7", 148.5, 226.8], ["M7", 159.3, 226.8], ["M7", 170.1, 226.8], ["M7", 180.9, 226.8], ["M7", 44.884, 226.8],
  ["M7", 8.1, 270.0], ["M7", 18.9, 270.0], ["M7", 29.7, 270.0], ["M7", 40.5, 270.0], ["M7", 51.3, 270.0], ["M7", 62.1, 270.0], ["M7", 72.9, 270.0], ["M7", 83.7, 270.0], ["M7", 94.5, 270.0], ["M7", 105.3, 270.0], ["M7", 116.1, 270.0], ["M7", 126.9, 270.0], ["M7", 137.7, 270.0], ["M7", 148.5, 270.0], ["M7", 159.3, 270.0], ["M7", 170.1, 270.0], ["M7", 180.9, 270.0], ["M7", 44.884, 270.0],
  ["M7", 8.1, 313.2], ["M7", 18.9, 313.2], ["M7", 29.7, 313.2], ["M7", 40.5, 313.2], ["M7", 51.3, 313.2], ["M7", 62.1, 313.2], ["M7", 72.9, 313.2], ["M7", 83.7, 313.2], ["M7", 94.5, 313.2], ["M7", 105.3, 313.2], ["M7", 116.1, 313.2], ["M7", 126.9, 313.2], ["M7", 137.7, 313.2], ["M7", 148.5, 313.2], ["M7", 159.3, 313.2], ["M7", 170.1, 313.2], ["M7", 180.9, 313.2], ["M7", 44.884, 313.2],
  ["M7", 8.1, 356.4], ["M7", 18.9, 356.4], ["M7", 29.7, 356.4], ["M7", 40.5, 356.4], ["M7", 51.3, 356.4], ["M7", 62.1, 356.4], ["M7", 72.9, 356.4], ["M7", 83.7, 356.4], ["M7", 94.5, 356.4], ["M7", 105.3, 356.4], ["M7", 116.1, 356.4], ["M7", 126.9, 356.4], ["M7", 137.7, 356.4], ["M7", 148.5, 356.4], ["M7", 159.3, 356.4], ["M7", 170.1, 356.4], ["M7", 180.9, 356.4], ["M7", 44.884, 356.4],
]
sources.VSS = [
  ["M7", 2.7, 32.4], ["M7", 13.5, 32.4], ["M7", 24.3, 32.4], ["M7", 35.1, 32.4], ["M7", 45.9, 32.4], ["M7", 56.7, 32.4], ["M7", 67.5, 32.4], ["M7", 78.3, 32.4], ["M7", 89.1, 32.4], ["M7", 99.9, 32.4], ["M7", 110.7, 32.4], ["M7", 121.5, 32.4], ["M7", 132.3, 32.4], ["M7", 143.1, 32.4], ["M7", 153.9, 32.4], ["M7", 164.7, 32.4], ["M7", 175.5, 32.4], ["M7", 44.18, 32.4], ["M7", 136.996, 32.4],
  ["M7", 2.7, 75.6], ["M7", 13.5, 75.6], ["M7", 24.3, 75.6], ["M7", 35.1, 75.6], ["M7", 45.9, 75.6], ["M7", 56.7, 75.6], ["M7", 67.5, 75.6], ["M7", 78.3, 75.6], ["M7", 89.1, 75.6], ["M7", 99.9, 75.6], ["M7", 110.7, 75.6], ["M7", 121.5, 75.6], ["M7", 132.3, 75.6], ["M7", 143.1, 75.6], ["M7", 153.9, 75.6], ["M7", 164.7, 75.6], ["M7", 175.5, 75.6], ["M7", 44.18, 75.6], ["M7", 136.996, 75.6],
  ["M7", 2.7, 118.8], ["M7", 13.5, 118.8], ["M7", 24.3, 118.8], ["M7", 35.1, 118.8], ["M7", 45.9, 118.8], ["M7", 56.7, 118.8], ["M7", 67.5, 118.8], ["M7", 78.3, 118.8], ["M7", 89.1, 118.8], ["M7", 99.9, 118.8], ["M7", 110.7, 118.8], ["M7", 121.5, 118.8], ["M7", 132.3, 118.8], ["M7", 143.1, 118.8], ["M7", 153.9, 118.8], ["M7", 164.7, 118.8], ["M7", 175.5, 118.8], ["M7", 44.18, 118.8], ["M7", 136.996, 118.8],
  ["M7", 2.7, 162.0], ["M7", 13.5, 162.0], ["M7", 24.3, 162.0], ["M7", 35.1, 162.0], ["M7", 45.9, 162.0], ["M7", 56.7, 162.0], ["M7", 67.5, 162.0], ["M7", 78.3, 162.0], ["M7", 89.1, 162.0], ["M7", 99.9, 162.0], ["M7", 110.7, 162.0], ["M7", 121.5, 162.0], ["M7", 132.3, 162.0], ["M7", 143.1, 162.0], ["M7", 153.9, 162.0], ["M7", 164.7, 162.0], ["M7", 175.5, 162.0], ["M7", 44.18, 162.0], ["M7", 136.996, 162.0],
  ["M7", 2.7, 205.2], ["M7", 13.5, 205.2], ["M7", 24.3, 205.2], ["M7", 35.1, 205.2], ["M7", 45.9, 205.2], ["M7", 56.7, 205.2], ["M7", 67.5, 205.2], ["M7", 78.3, 205.2], ["M7", 89.1, 205.2], ["M7", 99.9, 205.2], ["M7", 110.7, 205.2], ["M7", 121.5, 205.2], ["M7", 132.3, 205.2], ["M7", 143.1, 205.2], ["M7", 153.9, 205.2], ["M7", 164.7, 205.2], ["M7", 175.5, 205.2], ["M7", 44.18, 205.2], ["M7", 136.996, 205.2],
  ["M7", 2.7, 248.4], ["M7", 13.5, 248.4], ["M7", 24.3, 248.4], ["M7", 35.1, 248.4], ["M7", 45.9, 248.4], ["M7", 56.7, 248.4], ["M7", 67.5, 248.4], ["M7", 78.3, 248.4], ["M7", 89.1, 248.4], ["M7", 99.9, 248.4], ["M7", 110.7, 248.4], ["M7", 121.5, 248.4], ["M7", 132.3, 248.4], ["M7", 143.1, 248.4], ["M7", 153.9, 248.4], ["M7", 164.7, 248.4], ["M7", 175.5, 248.4], ["M7", 44.18, 248.4], ["M7", 136.996, 248.4],
  ["M7", 2.7, 291.6], ["M7", 13.5, 291.6], ["M7", 24.3, 291.6], ["M7", 35.1, 291.6], ["M7", 45.9, 291.6], ["M7", 56.7, 291.6], ["M7", 67.5, 291.6], ["M7", 78.3, 291.6], ["M7", 89.1, 291.6], ["M7", 99.9, 291.6], ["M7", 110.7, 291.6], ["M7", 121.5, 291.6], ["M7", 132.3, 291.6], ["M7", 143.1, 291.6], ["M7", 153.9, 291.6], ["M7", 164.7, 291.6], ["M7", 175.5, 291.6], ["M7", 44.18, 291.6], ["M7", 136.996, 291.6],
  ["M7", 2.7, 334.8], ["M7", 13.5, 334.8], ["M7", 24.3, 334.8], ["M7", 35.1, 334.8], ["M7", 45.9, 334.8], ["M7", 56.7, 334.8], ["M7", 67.5, 334.8], ["M7", 78.3, 334.8], ["M7", 89.1, 334.8], ["M7", 99.9, 334.8], ["M7", 110.7, 334.8], ["M7", 121.5, 334.8], ["M7", 132.3, 334.8], ["M7", 143.1, 334.8], ["M7", 153.9, 334.8], ["M7", 164.7, 334.8], ["M7", 175.5, 334.8], ["M7", 44.18, 334.8], ["M7", 136.996, 334.8],
  ["M7", 2.7, 378.0], ["M7", 13.5, 378.0], ["M7", 24.3, 378.0], ["M7", 35.1, 378.0], ["M7", 45.9, 378.0], ["M7", 56.7, 378.0], ["M7", 67.5, 378.0], ["M7", 78.3, 378.0], ["M7", 89.1, 378.0], ["M7", 99.9, 378.0], ["M7", 110.7, 378.0], ["M7", 121.5, 378.0], ["M7", 132.3, 378.0], ["M7", 143.1, 378.0], ["M7", 153.9, 378.0], ["M7", 164.7, 378.0], ["M7", 175.5, 378.0], ["M7", 44.18, 378.0], ["M7", 136.996, 378.0],
]
