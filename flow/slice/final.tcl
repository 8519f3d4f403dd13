# Slice fill, parasitics and views

set build $::env(SLICE_BUILD)
read_db $build/holdfix.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc

set block [ord::get_db_block]

# Make the threshold-voltage swaps of the repair after routing
# The router's incremental mode is opened first, because every swap is
# reported to it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# A swap that changes a cell's size moves its pins and may overlap its
# neighbours, so those cells are legalized alone and the nets around them
# routed again (flow/slice/reroute.tcl).
source [file dirname [info script]]/reroute.tcl
proc size_of {master} { regsub {_ASAP7_75t_\w+$} $master {} base; return $base }
set file [open $build/swaps.txt]
set sized {}
set sized_nets {}
foreach {name master} [read $file] {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {[size_of $old] ne [size_of $master]} {
    lappend sized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend sized_nets [$net getName] }
    }
  }
}
close $file
puts "final: [llength $sized] cells sized after routing"

# Split the wires whose driver has no larger size
# Each listed pin gets a BUFx6f halfway between its driver and the pin.
set split 0
proc split_wire {pin driver} {
  global block split sized sized_nets
  set net [get_nets -of_objects [get_pins $pin]]
  lassign [[$block findInst $driver] getLocation] x0 y0
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x1 y1
  if {!$found} { error "no location for $pin" }
  set label slew_split_[incr split]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]] \
    -buffer_name $label -net_name ${label}_net
  set buffer [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $buffer]]
  lappend sized $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend sized_nets [$net getName] }
  }
}
set file [open $build/splits.txt]
foreach {pin driver} [read $file] {
  split_wire $pin $driver
}
close $file
puts "final: $split wires split for the slew at a cluster pin"
if {[llength $sized]} {
  legalize_only $sized
  free_wires final $sized $sized_nets
  reroute final $build
}

# Check the slew on the rerouted slice and repair what the reroute broke
# The reroute gives the nets around each changed cell new wires, and some of
# them gained coupling: in the run of 53b5256 six cluster pins that stood
# at 36 to 39 ps after the post-route stage read 40.2 to 48.7 ps here, over
# the view's 40 ps (checked in a session of sign-off's kind on this stage's
# database). A session of its own (final_check.tcl) extracts the slice and
# lists every pin over its limit less 2 ps. Its driver is swapped to LVT
# where it is RVT, sized up within its threshold voltage where a larger size
# exists, and split halfway otherwise; sized and split cells are legalized
# and the nets around them routed again, and the check repeats, three
# rounds at most. What the last round leaves is reported, and sign-off
# judges it.
set ::env(FINAL_CHECK_DB) $build/final_check.odb
set ::env(FINAL_CHECK_MARGIN) 2.0
for {set round 1} {$round <= 4} {incr round} {
  write_db $build/final_check.odb
  set ::env(FINAL_CHECK_OUT) $build/final_check_$round.txt
  exec -ignorestderr openroad -no_init -threads 4 -exit -log $build/final_check_$round.log \
    [file dirname [info script]]/final_check.tcl >@ stdout 2>@ stderr
  set file [open $build/final_check_$round.txt]
  set changes [string trim [read $file]]
  close $file
  if {$changes eq ""} {
    puts "final: check $round finds no pin over its slew limit less 2 ps"
    break
  }
  if {$round == 4} {
    puts "final: check $round still lists [llength [split $changes \n]] drivers, left for sign-off to judge"
    break
  }
  # A threshold-voltage swap keeps the footprint and needs no routing, and
  # it is made outside the router's incremental mode: a swap made inside it
  # lost its cell's output wire when that mode closed without a detailed
  # route (the setup swaps of slice-route-7's final stage, whose four nets
  # sign-off's parasitics item then found without parasitics).
  set others {}
  foreach line [split $changes \n] {
    lassign $line pin driver kind master
    if {$kind ne "vt"} {
      lappend others $line
      continue
    }
    set inst [$block findInst $driver]
    puts "final: round $round, $driver from [[$inst getMaster] getName] to $master for the slew at $pin"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {$others eq ""} continue
  global_route -start_incremental
  set sized {}
  set sized_nets {}
  foreach line $others {
    lassign $line pin driver kind master
    set inst [$block findInst $driver]
    if {$kind eq "split"} {
      split_wire $pin $driver
      continue
    }
    puts "final: round $round, $driver from [[$inst getMaster] getName] to $master for the slew at $pin"
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend sized $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend sized_nets [$net getName] }
    }
  }
  legalize_only $sized
  free_wires final_$round $sized $sized_nets
  reroute final_$round $build
}

# Repair setup that the splits and the rerouted wires took
# A split adds a BUFx6f, about 30 ps at SS, to a wire whose driver had no
# larger size, and the reroute changes the coupling around every changed
# cell. In the build of 3dd562d from an empty folder this left one X-net
# input at -0.24 ps in sign-off (slice-signoff-18), behind a split after a
# BUFx12f, while the post-route stage had left 15 ps. The check session
# (final_check.tcl, slow corner alone, as sign-off's slow session) lists
# every endpoint under 3 ps of setup slack and the RVT cells on its worst
# path. Two sessions of their own, one in func and one in shift, make the
# LVT swaps with both corners loaded and take back each one that leaves
# its cell with less than 12 ps of hold, the largest of the post-route hold
# targets (specification, Repair targets and margins). The swaps that keep
# their hold in both modes are made here, outside the router's incremental
# mode; they keep each cell's footprint, so nothing is routed again. The check repeats, three rounds of swaps at
# most, and what the last check leaves is reported for sign-off to judge.
set ::env(FINAL_CHECK_SETUP_MARGIN) 3.0
set ::env(FINAL_GUARD_MARGIN) 12.0
for {set round 1} {$round <= 4} {incr round} {
  write_db $build/final_check.odb
  set ::env(FINAL_CHECK_OUT) $build/final_setup_slew_$round.txt
  set ::env(FINAL_CHECK_SETUP_OUT) $build/final_setup_$round.txt
  exec -ignorestderr openroad -no_init -threads 4 -exit -log $build/final_setup_$round.log \
    [file dirname [info script]]/final_check.tcl >@ stdout 2>@ stderr
  set file [open $build/final_setup_slew_$round.txt]
  set slew [string trim [read $file]]
  close $file
  if {$slew ne ""} {
    puts "final: setup check $round lists [llength [split $slew \n]] drivers over their slew limit less 2 ps, left for sign-off to judge"
  }
  set file [open $build/final_setup_$round.txt]
  set listed [string trim [read $file]]
  close $file
  if {$listed eq ""} {
    puts "final: setup check $round finds no endpoint under 3 ps"
    break
  }
  if {$round == 4} {
    puts "final: setup check $round still lists [llength [split $listed \n]] cells, left for sign-off to judge"
    break
  }
  set ::env(FINAL_GUARD_IN) $build/final_setup_$round.txt
  foreach mode {func shift} corners {corners.tcl shift_corners.tcl} {
    set ::env(FINAL_GUARD_CORNERS) $corners
    set ::env(FINAL_GUARD_SDC) constraints/slice_$mode.sdc
    set ::env(FINAL_GUARD_OUT) $build/final_guard_${mode}_$round.txt
    exec -ignorestderr openroad -no_init -threads 4 -exit -log $build/final_guard_${mode}_$round.log \
      [file dirname [info script]]/final_guard.tcl >@ stdout 2>@ stderr
    set ::env(FINAL_GUARD_IN) $build/final_guard_${mode}_$round.txt
  }
  set file [open $build/final_guard_shift_$round.txt]
  set kept [string trim [read $file]]
  close $file
  if {$kept eq ""} {
    puts "final: setup check $round lists [llength [split $listed \n]] cells and no swap keeps its hold, left for sign-off to judge"
    break
  }
  # Outside the router's incremental mode, as the slew rounds' swaps above
  foreach line [split $kept \n] {
    lassign $line name master endpoint
    set inst [$block findInst $name]
    puts "final: setup round $round, $name from [[$inst getMaster] getName] to $master for $endpoint"
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}
unset ::env(FINAL_CHECK_SETUP_OUT)
file delete $build/final_check.odb

# Fill every row
# Fillers carry only the rails, so they go in after routing. Each threshold
# voltage has its own fillers, which the placer matches to the neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# Extract and write the parasitics of each corner
# ASAP7 has one set of extraction rules, so both corners carry the same RC
# and the fast corner's file is a copy.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef
read_spef $build/final_slow.spef

# Read the constraints again on the extracted parasitics
# at_mean_arrival takes the reference register of the port budgets on the
# arrivals that the session has when the constraints are read. Read on the
# routed database alone, they took a register 11.5 ps earlier at SS than the
# one taken on the extracted parasitics, and this report read the worst
# X-net input at +12.1 ps where sign-off read -2.9 ps (specification, Slice
# timing in the flow).
source constraints/slice_func.sdc

# Report with the extracted parasitics
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Draw the routed slice
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -resolution 0.2 $build/route.png
} false
