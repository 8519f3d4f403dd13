# Slice hold repair in shift

set build $::env(SLICE_BUILD)
read_db $build/groute.odb
source [file dirname [info script]]/shift_corners.tcl
source [file dirname [info script]]/estimate.tcl
set ::clock_tree_built 1
source constraints/slice_shift.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Legalize the delay buffers alone
# Every other cell is locked around the placer, so only new buffers move.
proc place_delay_buffers {block} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[string match scan_hold_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Open the placer
# insert_buffer legalizes through the detailed placer, which crashes
# (pointOffMacro) in a session where it has not run yet and the estimate
# has. With every cell locked it moves nothing.
place_delay_buffers $block

# Time shift against scan_clk on the global routes
# The constraints are read again after each estimate, since at_mean_arrival
# takes the reference register of the scan ports' budgets on the arrivals
# that the session has when they are read (specification, Slice timing in
# the flow).
estimate_slice_parasitics $build
source constraints/slice_shift.sdc
report_worst_slack -min
report_checks -path_delay min -corner fast -from [get_ports scan_in*] -group_path_count 5 -digits 1 -format end

# Repair shift hold to a margin of 11 ps
# On the routed slice the estimate read up to 10.3 ps more hold than
# extraction at the worst 50 shift endpoints. The SI pins of scan flops
# carry shift data alone, so their delay buffers change no functional path.
# Any other endpoint is also a functional one, and takes buffers only while
# its functional setup slack covers 36 ps for the estimate and 30 ps for each
# buffer. The functional session listed every setup slack under 200 ps in
# shift_setup.txt.
# Each BUFx2 adds about 10 ps at the fast corner, and a round puts in one for
# every 10 ps that an endpoint lacks.
set file [open $build/shift_setup.txt]
set setup_slack [dict create {*}[read $file]]
close $file
set margin 11.0
set added 0
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($margin - $slack) / 10.0))}]
    if {[string match */SI $name]} {
      lappend short [list $name $slack $count]
      continue
    }
    if {![dict exists $setup_slack $name]} { dict set setup_slack $name 200.0 }
    if {[dict get $setup_slack $name] >= 36 + 30 * $count} {
      lappend short [list $name $slack $count]
    } elseif {$name ni $left} {
      lappend left $name
      puts "shift_hold: $name at [format %.1f $slack] ps keeps its slack, with [format %.1f [dict get $setup_slack $name]] ps of functional setup slack"
    }
  }
  if {![llength $short]} break

  # Put the buffers in beside each pin
  # The resizer places each buffer through the router's incremental mode.
  global_route -start_incremental
  foreach item $short {
    lassign $item name slack count
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set box [$iterm getBBox]; set x [$box xMin]; set y [$box yMin] }
    for {set k 0} {$k < $count} {incr k} {
      set label scan_hold_[incr added]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name ${label}_net
    }
    if {[dict exists $setup_slack $name]} { dict set setup_slack $name [expr {[dict get $setup_slack $name] - 30 * $count}] }
    puts "shift_hold: round $round, $name at [format %.1f $slack] ps, $count delay buffers"
  }

  # Legalize the new buffers and route their nets
  place_delay_buffers $block
  global_route -end_incremental
  estimate_slice_parasitics $build
  source constraints/slice_shift.sdc
}
puts "shift_hold: $added delay buffers, [llength $left] endpoints under the margin left as they were"

# Report
report_worst_slack -min
report_checks -path_delay min -corner fast -from [get_ports scan_in*] -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/shift_hold.rpt
write_db $build/groute.odb
