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
