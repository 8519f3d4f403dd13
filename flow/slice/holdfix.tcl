# Slice hold repair after routing

set build $::env(SLICE_BUILD)
read_db $build/route.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
set block [ord::get_db_block]

# Put delay buffers in front of each listed endpoint
# Extraction in the same session would drop the router's patches from the
# database, so the endpoints come from the hold checks' lists, one for each
# mode. An endpoint in both takes the worse hold and setup slack. Each BUFx2
# adds about 10 ps at the fast corner, and an endpoint gets one for every 10
# ps that it lacks up to its target (holdlist.tcl; 5 ps where the shift
# list gives none). Each buffer stands beside the endpoint's pin.
set endpoints {}
foreach list {hold_endpoints.txt hold_endpoints_shift.txt} {
  set file [open $build/$list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name hold setup target
    if {$target eq ""} { set target 5.0 }
    if {[dict exists $endpoints $name]} {
      lassign [dict get $endpoints $name] other_hold other_setup other_target
      set hold [expr {min($hold, $other_hold)}]
      set setup [expr {min($setup, $other_setup)}]
      set target [expr {max($target, $other_target)}]
    }
    dict set endpoints $name [list $hold $setup $target]
  }
  close $file
}
# The stage is off unless SLICE_HOLD_ECO is 1.
if {![dict size $endpoints] || $::env(SLICE_HOLD_ECO) ne "1"} {
  puts "holdfix: [dict size $endpoints] endpoints listed, the stage is [expr {$::env(SLICE_HOLD_ECO) eq "1" ? "on" : "off"}]; the routed database is kept"
  write_db $build/holdfix.odb
  exit
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# An endpoint keeps 30 ps of setup slack at SS for each buffer, about what a
# BUFx2 and its wire take there. One whose setup slack pays for fewer
# buffers than its target asks gets as many as it pays for and is listed,
# and one that pays for none is left as it is: sign-off still judges its
# hold, and a buffer would trade a hold margin for a setup miss. With all or
# nothing, five endpoints stayed at -2.6 to -0.1 ps of hold with 41 to 53 ps
# of setup slack (the run after ae11db3).
#
# Where the setup slack left over after those buffers still pays for 24 ps,
# an endpoint short of its target gets one low-threshold BUFx2 more. At 10
# ps of input slew and 1.44 fF, about a cluster pin and its wire, its
# Liberty delay is 20.6 to 22.5 ps at SS (24 ps with the 5% derate and the
# wire) and 12.1 to 12.6 ps at FF, where the regular-threshold one takes
# 26.3 to 29.3 and 14.4 to 15.0 ps: a little less hold for four fifths of
# the setup. In the release run of 15164e7 two
# of the three endpoints behind flat timing's shift-mode misses (cluster 2's
# xnet_w_in[19] and cluster 3's xnet_n_in[8], 29.8 and 26.6 ps of setup)
# were left without a buffer for want of 30 ps.
set added 0
set skipped 0
set nets {}
dict for {name slacks} $endpoints {
  lassign $slacks hold setup target
  set count [expr {int(ceil(($target - $hold) / 10.0))}]
  if {$count <= 0} continue
  set paid [expr {min($count, max(0, int(floor($setup / 30.0))))}]
  set cells [lrepeat $paid BUFx2_ASAP7_75t_R]
  if {$paid < $count && $setup - 30.0 * $paid >= 24.0} { lappend cells BUFx2_ASAP7_75t_L }
  if {![llength $cells]} {
    puts "holdfix: $name left as it is: hold $hold ps, setup $setup ps, too little for $count buffers"
    incr skipped
    continue
  }
  if {[llength $cells] < $count} {
    puts "holdfix: $name short of its target: hold $hold ps, setup $setup ps, [llength $cells] of $count buffers"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name" }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [$iterm getBBox]; set x [$box xMin]; set y [$box yMin] }
  foreach cell $cells {
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set label hold_[incr added]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name ${label}_net
  }
  if {[lindex $cells end] eq "BUFx2_ASAP7_75t_L"} { puts "holdfix: $name gets a low-threshold BUFx2: hold $hold ps, setup $setup ps" }
}
puts "holdfix: $added delay buffers in front of [expr {[dict size $endpoints] - $skipped}] endpoints, $skipped left for lack of setup slack"

# Legalize the new buffers alone, free the wires around them and route
source [file dirname [info script]]/reroute.tcl
set added_insts {}
foreach inst [$block getInsts] {
  if {[string match hold_* [$inst getName]]} { lappend added_insts $inst }
}
legalize_only $added_insts
free_wires holdfix $added_insts $nets
reroute holdfix $build
write_db $build/holdfix.odb
