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
# ps that it lacks up to a margin of 5 ps. Each buffer stands beside the
# endpoint's pin.
set endpoints {}
foreach list {hold_endpoints.txt hold_endpoints_shift.txt} {
  set file [open $build/$list]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line name hold setup
    if {[dict exists $endpoints $name]} {
      lassign [dict get $endpoints $name] other_hold other_setup
      set hold [expr {min($hold, $other_hold)}]
      set setup [expr {min($setup, $other_setup)}]
    }
    dict set endpoints $name [list $hold $setup]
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
set added 0
set nets {}
dict for {name slacks} $endpoints {
  lassign $slacks hold setup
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
puts "holdfix: $added delay buffers in front of [dict size $endpoints] endpoints"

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

# Free the wires around the new buffers
# In its first three passes the router reroutes only nets without wires and
# never moves a routed one, while each pass still visits the whole slice. A
# new buffer that lands under other nets' wires, or beside other cells' pins,
# then leaves violations that no early pass can repair (slice-route-2: 557
# and 502 after the first two passes). So every net with a global-route
# guide on M1 to M3 within a micron of a new buffer, and every net on a cell
# within that reach, loses its wires along with the changed nets and is
# routed again on its guides. The clock nets with a non-default rule keep
# their wires.
set reach [ord::microns_to_dbu 1.0]
set boxes {}
foreach inst [$block getInsts] {
  if {![string match hold_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}
set freed [lsort -unique $nets]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![overlaps $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
      lappend freed [$net getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
    set box [$guide getBox]
    if {[overlaps $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend freed [$net getName]
      break
    }
  }
}
set freed [lsort -unique $freed]
set destroyed 0
foreach name $freed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "holdfix: wires of $destroyed nets removed, [llength [lsort -unique $nets]] of them changed"

# Route the freed nets again
# Read back from the database, the clock nets' pin-access wires lose the
# router's mark that exempts them from their rule's double spacing, and the
# router then reports them against the rails (423 of 527 violations after
# the second pass on a copy of slice-route-2, on M1 and M2). No early pass
# moves a routed net, so the rules are taken off the nets while the router
# runs, and put back after it.
global_route -end_incremental
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  lappend rules $net [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
puts "holdfix: rules of [expr {[llength $rules] / 2}] clock nets off while routing"
set start [clock seconds]
detailed_route -output_drc $build/holdfix_drc.rpt -drc_report_iter_step 1 -verbose 1
puts "holdfix: detailed route took [expr {[clock seconds] - $start}] s"
foreach {net rule} $rules { $net setNonDefaultRule $rule }
check_antennas -report_file $build/holdfix_antennas.rpt
write_db $build/holdfix.odb
