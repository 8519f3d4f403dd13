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
