# Slice hold check after routing, shift mode

set build $::env(SLICE_BUILD)
read_db $build/route.odb

# Time the routed slice in shift against scan_clk
# The parasitics are those that the functional check extracted from the
# same database.
source [file dirname [info script]]/shift_corners.tcl
read_spef $build/holdlist.spef
set ::clock_tree_built 1
source constraints/slice_shift.sdc
report_worst_slack -min

# List the endpoints that need delay
# The lines have the format of the functional list, with the shift mode's
# setup slack at the slow corner. Each search frees the paths of the one
# before, so the hold paths are noted first. The targets are the functional
# list's: 5 ps, 10 ps at a cluster's input pin (holdlist.tcl).
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 10] {
  set end [get_full_name [get_property $path endpoint]]
  set target [expr {[string match g_cluster*.u_cluster/* $end] ? 10.0 : 5.0}]
  if {[get_property $path slack] < $target} {
    lappend misses [list $end [get_property $path slack] $target]
  }
}
set file [open $build/hold_endpoints_shift.txt w]
foreach miss $misses {
  lassign $miss name hold target
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $name]] 0]
  if {$setup eq ""} { error "no setup path to $name" }
  puts $file [format "%s %.1f %.1f %.1f" $name $hold [get_property $setup slack] $target]
}
close $file
puts "holdlist_shift: [llength $misses] endpoints short of their hold target"
