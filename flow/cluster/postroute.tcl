# Cluster timing repair after routing

set previous route
source [file dirname [info script]]/setup.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# Time the routed block at the slow corner, as sign-off does
# Port budgets count from the register nearest the mean arrival at every
# corner loaded, measured when the SDC is read. With the slow corner alone
# and the SPEF read first, that is sign-off's reference, which two corners
# together would move by about 10 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/postroute.spef
read_spef $build/postroute.spef
set ::clock_tree_built 1
source constraints/cluster_func.sdc
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by threshold voltage alone
# A cell and its LVT, RVT and SLVT twins share footprint and pins, so a swap
# leaves the routing as it is. The router's incremental mode is opened first,
# because the resizer tells it of every swap and crashes without it.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5

# Swap the drivers of nets that break the slew limit to SLVT
utl::teeStringBegin
report_check_types -max_slew -violators
set slews [utl::teeStringEnd]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $slews] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL twin
  puts "Swapping [$inst getName] to $twin for the slew at $pin"
  $inst swapMaster [[ord::get_db] findMaster $twin]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Write the swaps for the final stage
# Extraction has dropped the router's patches from this session's database,
# so the final stage makes the same swaps on the routed database.
set file [open $build/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
