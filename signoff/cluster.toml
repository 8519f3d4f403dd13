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
