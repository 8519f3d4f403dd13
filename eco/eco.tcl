# Slice functional ECO

set build $::env(ECO_BUILD)
read_db $::env(ECO_BASE)
source flow/slice/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PLAN)

# Find the allocator's grant endpoints
# They are the data pins of the registers that a grant loads: the arbiters'
# round-robin masks, the wormhole locks, the outputs that each head took and
# the stage-2 buffer pointers.
proc grant_endpoints {} {
  set pins {}
  foreach pattern {u_router_stage2.g_arbiter* u_router_stage2.locked_q* u_router_stage2.g_request*
                   u_router_stage2.g_input*.u_buffer.read_q* u_router_stage2.g_input*.u_buffer.count_q*} {
    foreach inst [get_cells -quiet $pattern] {
      if {[string match SDF* [get_property $inst ref_name]]} {
        lappend pins [get_pins -of_objects $inst -filter "name == D"]
      }
    }
  }
  return $pins
}

proc worst_setup {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_allocator {label} {
  set endpoints [grant_endpoints]
  set worst [worst_setup $endpoints]
  puts [format "eco: %s: %d grant endpoints, worst setup slack %.1f ps at SS" $label [llength $endpoints] $worst]
  report_checks -path_delay max -corner slow -to $endpoints -fields {slew cap fanout} -digits 1
  return $worst
}

# Time the base with its own parasitics
read_spef -corner slow $::env(ECO_BASE_SPEF_SLOW)
read_spef -corner fast $::env(ECO_BASE_SPEF_FAST)
# The constraints are read again on these parasitics, since at_mean_arrival
# takes the reference register of the port budgets on the arrivals that the
# session has when they are read (specification, Slice timing in the flow).
source constraints/slice_func.sdc
set before [report_allocator base]
set before_hold [sta::worst_slack -min -corner fast]

# Open the router's incremental mode before any edit
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Add the cells of the plan
set touched {}
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  lappend added $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
    lappend touched $net
  }
}

# Move the loads that the plan hands to new nets
foreach entry $eco_moves {
  lassign $entry name pin old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the base" }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old} { error "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], the plan says $old" }
  $iterm disconnect
  $iterm connect [net_named $new]
  lappend touched $old $new
}

# Free the outputs of the gates that lost their loads
# They stay in place, so that every start cell keeps its place.
foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name in the base" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added] cells added, [llength $eco_moves] pins moved, [llength $eco_dead] gates left without loads"

# Find the clock leaves that no gate stops
# A leaf is ungated when only buffers stand between it and the core clock
# multiplexer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ungated_core {net} {
  while 1 {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} { return 0 }
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_clock_control.u_core_clk_mux.u_mux"} { return 1 }
    if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]
        && [$iterm getInst] ni $added} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks] || ![ungated_core $net]} continue
  set sx 0
  set sy 0
  foreach inst $sinks {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  dict set leaves [$net getName] [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}] [llength $sinks]]
}
puts "eco: [dict size $leaves] ungated core_clk leaves"

# Give each new flop the ungated leaf nearest to its unit
# The counters take the leaf next to the allocator's arbiters, and the other
# flops the leaf nearest to the middle of their own unit. Each flop starts at
# its leaf's sinks.
proc unit_center {pattern} {
  set sx 0
  set sy 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
    incr count
  }
  if {!$count} { error "no registers match $pattern" }
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set leaf_of {}
foreach name $eco_new_registers {
  if {[string match u_router_stage2.* $name]} {
    set target [unit_center u_router_stage2.g_arbiter*]
  } else {
    set target [unit_center "[lindex [split $name .] 0].*"]
  }
  set best ""
  dict for {leaf place} $leaves {
    set gap [distance $target $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  dict set leaf_of $name $best
  set inst [$block findInst $name]
  $inst setLocation {*}[lrange [dict get $leaves $best] 0 1]
  puts "eco: $name takes $best, [format %.1f [ord::dbu_to_microns $best_gap]] um from its unit"
}

# Start each new cell at the mean of its nets' positions
# An input net counts at its driver and the output net at the mean of its
# loads. Taking every pin of an input net instead pulled the counters' gates
# toward the far sinks of the core reset, 90 um from the allocator. New cells
# next to new cells follow them, so the mean is taken a few times.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return {}
  }
  return [center $inst]
}

set fresh {}
foreach inst $added { dict set fresh [$inst getName] 1 }
set placed {}
foreach name $eco_new_registers { dict set placed $name 1 }
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    if {[dict exists $leaf_of [$inst getName]]} continue
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set points {}
      set driver ""
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $fresh [$neighbour getName]] && ![dict exists $placed [$neighbour getName]]} continue
        set point [pin_place $other]
        if {![llength $point]} continue
        if {[$other isOutputSignal]} { set driver $point }
        lappend points $point
      }
      if {[$iterm isInputSignal] && $driver ne ""} { set points [list $driver] }
      if {![llength $points]} continue
      set nx 0
      set ny 0
      foreach point $points {
        incr nx [lindex $point 0]
        incr ny [lindex $point 1]
      }
      incr sx [expr {$nx / [llength $points]}]
      incr sy [expr {$ny / [llength $points]}]
      incr count
    }
    if {$count} {
      $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} { error "[$inst getName] shares no net with a placed cell" }
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone (legalize_only of the slice's post-route
# stages)
source flow/slice/reroute.tcl
set fresh_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $fresh [$inst getName]]} { lappend fresh_insts $inst }
}
legalize_only $fresh_insts

# Join each new flop to its leaf and to the scan chain there
# A flop goes into a top chain just ahead of the nearest flop on an ungated
# core_clk leaf, so the chain needs no new lockup latch.
set chain_members {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $fresh [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [dict exists $leaves [$clock getName]]} { lappend chain_members $inst }
}

proc serial_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set iterm [driver_of $net]
  while {$iterm ne "NULL" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set iterm [driver_of [[[$iterm getInst] findITerm A] getNet]]
  }
  return $iterm
}

set clocked {}
foreach name $eco_new_registers {
  set inst [$block findInst $name]
  set here [center $inst]
  set best [dict get $leaf_of $name]
  [$inst findITerm CLK] connect [$block findNet $best]
  lappend touched $best
  lappend clocked [list $name $best]

  set next ""
  foreach other $chain_members {
    set source [serial_source $other]
    if {$source eq "NULL" || ![string match SDF* [[[$source getInst] getMaster] getName]]} continue
    set gap [distance $here [center $other]]
    if {$next eq "" || $gap < $next_gap} {
      set next $other
      set next_gap $gap
    }
  }
  if {$next eq ""} { error "no chain flop for $name" }
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set serial [$next findITerm SI]
  [$inst findITerm SI] connect [$serial getNet]
  $serial disconnect
  $serial connect [[$inst findITerm QN] getNet]
  lappend touched [[$serial getNet] getName] [[[$inst findITerm SI] getNet] getName]
  puts "eco: $name on $best, scan ahead of [$next getName]"
}

# Free the wires of the changed nets only
# Every other wire is held in place by eco/route_held.tcl. Rerouting in the
# full database, with the nets around the new cells freed as well, did not
# converge: each repair pass swept the whole slice.
set freed $touched
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend freed [$net getName] }
  }
}
if {[info exists ::env(ECO_FREE_NETS)]} {
  lappend freed {*}$::env(ECO_FREE_NETS)
}
set destroyed 0
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"

# Route the changed nets globally, and time the allocator on that estimate
global_route -end_incremental
estimate_parasitics -global_routing
source constraints/slice_func.sdc
set estimate [report_allocator "global route"]
foreach name $eco_new_registers {
  set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
  puts [format "eco: %s setup %.1f ps at SS, global route" $name [get_property $pin slack_max]]
}
report_worst_slack -max
report_tns
# Keep the placed database, and its DEF and guides for the held routing
write_db $build/groute.odb
file mkdir $build/scratch
write_def $build/scratch/groute.def
write_guides $build/scratch/groute.guide
set file [open $build/eco_figures_groute.txt w]
puts $file "cells_added [llength $added]"
puts $file "pins_moved [llength $eco_moves]"
puts $file "gates_without_loads [llength $eco_dead]"
puts $file "nets_freed $destroyed"
puts $file [format "allocator_setup_before_ps %.1f" $before]
puts $file [format "hold_fast_before_ps %.1f" $before_hold]
puts $file [format "allocator_setup_groute_ps %.1f" $estimate]
foreach entry $clocked { puts $file "clock_leaf $entry" }
close $file
