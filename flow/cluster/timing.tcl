# Cluster constraints after the clock tree

# Read the functional constraints against the built tree
# Sign-off holds scan_en and scan_in at 0 in this mode. The flow lets them
# switch, so that scan_en gets a buffer tree and every serial path gets hold
# repair against the same clock.
proc read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 source constraints/cluster_func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  set_input_delay {*}$::core 0 [get_ports scan_in*]
}
