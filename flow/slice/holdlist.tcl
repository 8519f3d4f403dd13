# Slice hold check after routing

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/route.odb

# The hold target of a path, in ps
proc cluster_hold_target {start end} {
  if {[string match g_cluster*.u_cluster/* [get_full_name $start]]} { return 12.0 }
  if {[string match g_cluster*.u_cluster/* [get_full_name $end]]} { return 10.0 }
  return 5.0
}

# Time the routed slice at the fast corner with extracted parasitics
source [file dirname [info script]]/corners.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/holdlist.spef
read_spef $build/holdlist.spef
set ::clock_tree_built 1
source constraints/slice_func.sdc
report_worst_slack -min

# List the endpoints that need delay
# Each line names an endpoint, its hold slack at the fast corner, its setup
# slack at the slow corner and the hold target, in ps. The target is 5 ps,
# 12 ps on paths launched at a cluster output, and 10 ps on paths that end
# at a cluster's input pin. The view lumps the cluster's clock net at its
# pin, so the slice's tree reached the pin 6.4 ps later than in flat timing,
# and the launch was read that much late (flat-timing-5 with the corrected
# fast view). The 10 ps at the inputs were set when the view's hold checks
# were scalars written for 40 ps of data slew, which flat timing read up to
# 4.4 ps optimistic (flat-timing-7, shift mode, cluster 3's xnet_n_in[12]).
# The checks are now tables over the data slew (flow/cluster/view_ocv.tcl),
# but still take an ideal clock edge at the cluster's clock pin, and the
# target stands.
set misses {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 12] {
  set target [cluster_hold_target [get_property $path startpoint] [get_property $path endpoint]]
  if {[get_property $path slack] < $target} {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $target]
  }
}
set file [open $build/hold_endpoints.txt w]
set listed 0
foreach miss $misses {
  lassign $miss name hold target
  set setup [lindex [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $name]] 0]
  if {$setup eq ""} { error "no setup path to $name" }
  puts $file [format "%s %.1f %.1f %.1f" $name $hold [get_property $setup slack] $target]
  incr listed
}
close $file
puts "holdlist: $listed endpoints short of their hold target"

# List the shift mode's endpoints in a session of its own
# A session reads one mode's constraints, and the shift mode needs the views
# of shift_corners.tcl. It writes hold_endpoints_shift.txt.
exec -ignorestderr openroad -no_init -threads 1 -exit -log $build/holdlist_shift.log \
  [file dirname [info script]]/holdlist_shift.tcl >@ stdout 2>@ stderr

# Give each shift endpoint its setup slack in func
# The shift session reads setup against scan_clk's 10 ns period, so its
# setup figure says nothing of the func paths through the same pin. A buffer
# for a shift hold miss on an X-net input (g_cluster[2] xnet_n_in[31]) took
# that path from +9.6 to -18.9 ps at SS. Each line keeps the lower of the
# two setup slacks.
set file [open $build/hold_endpoints_shift.txt]
set lines [split [string trim [read $file]] \n]
close $file
set file [open $build/hold_endpoints_shift.txt w]
foreach line $lines {
  if {$line eq ""} continue
  lassign $line name hold setup target
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [sta::find_pin $name]] 0]
  if {$path ne ""} { set setup [expr {min($setup, [get_property $path slack])}] }
  puts $file [format "%s %.1f %.1f %.1f" $name $hold $setup $target]
}
close $file
puts "holdlist: [llength $lines] shift endpoints given their func setup slack"
