# Slice hold repair after routing

set build $::env(SLICE_BUILD)
read_db $build/route.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
set block [ord::get_db_block]

# Put delay buffers in front of each listed endpoint
# Extraction in the same session would drop the router's patches from the
# database, so the endpoints come from the hold check's list. Each BUFx2 adds
# about 10 ps at the fast corner, and an endpoint gets one for every 10 ps
# that it lacks up to a margin of 5 ps. Each buffer stands beside the
# endpoint's pin.
set file [open $build/hold_endpoints.txt]
set lines [split [string trim [read $file]] \n]
close $file
# The stage is off unless SLICE_HOLD_ECO is 1. In slice-route-2 its
# incremental detailed route reran the whole slice in every pass (about 17
# minutes each at 8 threads) and went from 557 to 502 violations in two
# passes, so it was stopped and the routed database went on as it was.
if {![llength $lines] || $::env(SLICE_HOLD_ECO) ne "1"} {
  puts "holdfix: [llength $lines] endpoints listed, the stage is [expr {$::env(SLICE_HOLD_ECO) eq "1" ? "on" : "off"}]; the routed database is kept"
  write_db $build/holdfix.odb
  exit
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set added 0
set nets {}
foreach line $lines {
  lassign $line name hold setup
  set count [expr {int(ceil((5.0 - $hold) / 10.0))}]
  if {$count > $setup / 30.0} { error "$name has $setup ps of setup slack for $count buffers" }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "no pin $name" }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [$iterm getBBox]; set x [$box xMin]; set y [$box yMin] }
  for {set k 0} {$k < $count} {incr k} {
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set label hold_[incr added]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name ${label}_net
  }
}
puts "holdfix: $added delay buffers in front of [llength $lines] endpoints"

# Legalize the new buffers alone
set fixed {}
foreach inst [$block getInsts] {
  if {[string match hold_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend fixed $inst
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the changed nets again
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc $build/holdfix_drc.rpt -verbose 1
puts "holdfix: detailed route took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build/holdfix_antennas.rpt
write_db $build/holdfix.odb
