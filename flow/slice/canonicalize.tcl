# Slice synthesis, black box cleanup

# Drop the parameters of the cluster instances
# The front end copies every parameter of the black box, its local ones too,
# onto each instance. The cluster is a fixed macro, and OpenROAD's netlist
# reader takes no parameters on it.
set dump [tee -q -s result.string dump t:pea_cluster]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:pea_cluster
}
puts "Parameters dropped from the cluster instances: [llength [lsort -unique $names]]"

# Keep the cluster instruction registers apart
# The four copies differ only in the remapped direction bits, so synthesis
# merges the rest into one register that drives all four clusters, with
# 259 ps of slew at placement. Marking them keeps one register per cluster.
yosys proc
select -set cluster_registers pea_instr_pipe*/w:g_cluster* %ci1 pea_instr_pipe*/t:\$dff %i
select -assert-count 16 @cluster_registers
setattr -set keep 1 @cluster_registers
puts "Cluster instruction registers kept apart: 16"
