# Cluster hold repair after routing

set previous route
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# Make the setup repair's swaps
# The router's incremental mode is opened first, because every swap is
# reported to it.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
foreach {name master} [read [set file [open $build/swaps.txt]]] {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
close $file

# Time both corners on the routed parasitics
# A swap keeps footprint and pins, so the setup repair's extraction still
# holds.
foreach name $corners {
  read_spef -corner $name $build/postroute.spef
}
set ::clock_tree_built 1
source constraints/cluster_func.sdc

# Slow down the cells of every path short of hold
# The memories' data inputs need 50 ps of hold and are reached from the
# X-net inputs in a few cells, so a path can end under its hold margin once
# routed. Each LVT or SLVT cell of such a path, from the endpoint back, is
# swapped one threshold voltage up while every path through it keeps the
# setup margin, until the endpoint keeps the hold margin. Swaps leave the
# routing as it is. Flat timing reads hold inside a block a few ps worse than
# the block alone, hence the margin.
set hold_margin 5.0
set setup_margin 5.0
set slower {_SL _L _L _R}
set made {}
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  return $pin
}
proc slack_at {name kind} {
  set slack [get_property [pin_named $name] slack_$kind]
  if {$slack eq ""} { error "holdswap: no $kind slack at $name" }
  return $slack
}
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.01}]] {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  puts "holdswap: round $round, [llength $endpoints] endpoints under $hold_margin ps of hold"
  if {![llength $endpoints]} break
  set changed 0
  foreach endpoint $endpoints {
    if {[slack_at $endpoint min] >= $hold_margin} continue

    # Read the endpoint's worst path before any swap changes it
    set end [find_timing_paths -path_delay min -to [pin_named $endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_full_name [get_property $point pin]]
    }

    # Swap from the endpoint back to the startpoint
    foreach pin [lreverse $pins] {
      if {$pin eq $startpoint || [slack_at $endpoint min] >= $hold_margin} break
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin eq "" || [get_property $sta_pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $sta_pin]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || ![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base vt]} continue
      set twin $base[dict get $slower $vt]
      set hold_before [slack_at $endpoint min]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set setup [slack_at $pin max]
      set hold [slack_at $endpoint min]
      if {$setup < $setup_margin || $hold <= $hold_before} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      puts [format "holdswap: %s %s to %s, hold at %s %.2f to %.2f ps, setup through it %.2f ps" \
        [$inst getName] $master $twin $endpoint $hold_before $hold $setup]
      dict set made [$inst getName] $twin
      incr changed
    }
  }
  if {!$changed} break
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# List the swaps for the final stage
set file [open $build/holdswaps.txt w]
dict for {name master} $made {
  puts $file [list $name $master]
}
close $file
puts "holdswap: [dict size $made] cells swapped"
