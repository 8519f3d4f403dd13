# Slice clock tree

set build $::env(SLICE_BUILD)
read_db $build/stitch.odb
source [file dirname [info script]]/corners.tcl
read_sdc constraints/slice_func.sdc
set block [ord::get_db_block]

# Find the first top chain from the package
set file [open rtl/pea_pkg.sv]
set package [read $file]
close $file
foreach name {CLUSTERS CLUSTER_SCAN_CHAINS} {
  if {![regexp "parameter int $name = (\\d+);" $package -> value]} { error "pea_pkg has no $name" }
  set $name $value
}
set first_chain [expr {$CLUSTERS * $CLUSTER_SCAN_CHAINS}]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the staging banks off the tree
# The tree builder would put them on one macro tree with the clusters, early
# against their own flops. They join the register tree once it is built.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set iterm [$inst findITerm clk]
  lappend banks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Drive each cluster's clock pin from a buffer beside it
# The tree builder leaves a net with one sink alone, so the root gate would
# drive the whole pin load over the channel. The buffer is sized for the
# pin's load at the slow corner.
foreach pin [get_pins -hierarchical g_cluster*/clk] {
  set load [get_property [get_lib_pins pea_cluster_slow/pea_cluster/clk] capacitance]
  set cell [expr {$load > 100 ? "BUFx24_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [center [$iterm getBBox]] x y
  lassign [center [[$iterm getInst] getBBox]] u v
  set y [expr {$y + ($y < $v ? -1 : 1) * [ord::microns_to_dbu 3.0]}]
  set name [string map {g_cluster\[ cluster_ \].u_cluster/clk _clock} [get_full_name $pin]]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts "cts: [get_full_name $pin] of [format %.0f $load] fF driven by $cell"
}

# Build the tree
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's mean of all layers. The builder balances the register tree
# against each cluster's insertion delay from its Liberty view, by a string
# of delay buffers at the register tree's root.
set_wire_rc -clock -layer M5
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Give far registers of a leaf a buffer of their own
# The top's ungated register tree has about a hundred sinks across the
# spine, and its leaf buffers stand near the middle while the cluster
# instruction registers sit at the side edges beside the clusters' corner
# pins, up to 83 um away. Three of their clock pins reached 66.4 ps of slew
# at TT against the 60 ps limit (slice-signoff-3). Registers more than 40 um
# from their leaf driver get a BUFx4 at their centroid.
set far_limit [ord::microns_to_dbu 40.0]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [center [$driver getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    lassign [center [$iterm getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [center [$iterm getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::sta_to_db_pin $pin] in $far} { lappend pins $pin }
  }
  set name far_leaf_[incr split]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  [[lindex $far 0] getNet] setSigType CLOCK
  puts "cts: [llength $far] registers of [$net getName] beyond 40 um get $name at [format %.1f $x] [format %.1f $y]"
}

# Drive each root multiplexer's output from a buffer beside it
# The multiplexers stand at the clock ports on the west edge, and an AO22x2
# driving the wire to the tree's root in the middle of the slice took 180
# ps (slew 176 ps) at the slow corner, which every sink of the tree carried,
# and 5% OCV on it cost the port paths without a common clock path. The
# buffer goes in once the tree is built, since the tree builder leaves a
# net alone that a clock buffer already drives.
foreach mux {u_clock_control.u_core_clk_mux.u_mux u_clock_control.u_axi_clk_mux.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} { error "no root multiplexer $mux" }
  set net [[$inst findITerm Y] getNet]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  lassign [center [$inst getBBox]] x y
  set name [string map {u_clock_control. "" .u_mux _buffer} $mux]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  puts "cts: $mux drives BUFx12 $name beside it"
}

# Give each bank a clock buffer of its own beside its pin
# The buffer hangs on the net that feeds the nearest leaf of the bank's own
# branch, one level above the leaf, so the bank sees the clock as the
# flops of that leaf do and adds no wire to the leaf. A leaf is a tree
# buffer that drives flops, and it belongs to the bank's branch when buffers
# alone lead up from it to the bank's old clock net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc below {net root} {
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set bank_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $banks index {0 1} {
  lassign $entry bank root
  set pin [$bank findITerm clk]
  lassign [center [$pin getBBox]] x y
  set best {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![below $net $root]} continue
    foreach iterm [$net getITerms] {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [center [[$iterm getInst] getBBox]] u v
      set distance [expr {abs($u - $x) + abs($v - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $driver] }
    }
  }
  if {![llength $best]} { error "no leaf of [$root getName] for [$bank getName]" }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block $bank_buffer bank_${index}_clock]
  set net [odb::dbNet_create $block bank_${index}_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [center [$bank getBBox]] u v
  set side [expr {$x < $u ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * [ord::microns_to_dbu 2.0]}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$bank getName] clocked by [$buffer getName] beside the leaf [$leaf getName]"
}

# Time with the built tree
# The port budgets count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
source constraints/slice_func.sdc
estimate_parasitics -placement

# Balance the branches of the spine registers
# Each spine pin of a cluster meets a top register, which the spine's port
# budget allows 30 ps from the top's mean (specification, Cluster port
# budgets). The tree builder balances a gated branch against a free one
# coarsely: on release 1.0's layout the 780 spine registers stood -62.7 to
# +53.5 ps from the mean at SS, the registers behind one clock gate within
# a few ps of one another (clock-skew-5). Each branch is moved as a whole,
# at its clock gate, or at its leaf buffer where it has no gate or where its
# spine registers spread more than 20 ps, by the middle of that spread, when
# the spread reaches past 10 ps of the mean at SS: an early branch gets
# delay buffers ahead of the gate's clock pin, a late one takes its clock
# from its own branch's net as far up as it is late.
#
# The arrivals come from a global route and the slice's calibrated estimate
# (estimate.tcl). On the routed layout of run tree-balance-1 the placement
# estimate that the tree stage uses otherwise read the spine registers'
# offsets from the mean -13.4 to +15.2 ps off extraction (standard deviation
# 7.7 ps), and the global-route estimate -11.4 to +6.1 ps (3.5 ps), run
# skew-estimate-1. Balancing on the placement estimate to 15 ps left -30.0
# to +23.3 ps after routing. The branches are moved before the chains are
# reordered, the clocks aligned and the clusters trimmed, since those follow
# the mean, which moved by 5.6 ps at SS in tree-balance-1 and cost the X-net
# inputs into the clusters that much setup when it came after them.
source [file dirname [info script]]/estimate.tcl
set buffer_delay 24.0

proc mean_arrival {clock corner} {
  sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] $corner]
}

# The clock pins of the flip-flops among some cells
proc flop_clock_pins {names} {
  set registers {}
  foreach name [lsort -unique $names] {
    set master [get_property [get_cells $name] ref_name]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    lappend registers [get_pins $name/CLK]
  }
  return $registers
}

proc spine_registers {} {
  set spine {}
  foreach pattern {instr_* row_* up_* dn_* or_* rst_n} {
    lappend spine {*}[get_pins -hierarchical g_cluster*/$pattern]
  }
  set inputs [lmap pin $spine { if {[get_property $pin direction] ne "input"} continue; set pin }]
  set outputs [lmap pin $spine { if {[get_property $pin direction] ne "output"} continue; set pin }]
  set found {}
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
      -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} { lappend found [get_full_name [get_cells -of_objects $pin]] }
  }
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} { lappend found [get_full_name [get_cells -of_objects $pin]] }
  }
  flop_clock_pins $found
}

proc slow_time {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} { return "" }
  sta::time_sta_ui [dict get $times $clock slow]
}

# The gate of a register's branch: its clock gate, or its leaf buffer
proc branch_gate {pin} {
  set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  set inst $leaf
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} { return $inst }
  return $leaf
}

proc gate_clock_pin {gate} {
  set iterm [$gate findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
  return $iterm
}

# Find an earlier tap for a late gate
# Walks up the buffers that feed the gate's clock net and takes the net
# whose driver's input comes closest to the wanted time, never past a gate.
# Returns the net and how much earlier it is, or nothing.
proc earlier_tap {gate late} {
  set iterm [gate_clock_pin $gate]
  set here [slow_time [sta::find_pin [$iterm getName /]] core_clk]
  if {$here eq ""} { return {} }
  set net [$iterm getNet]
  set best [list 0.0 $net]
  set driver [driver_of $net]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set time [slow_time [sta::find_pin [$input getName /]] core_clk]
    if {$time eq ""} break
    set earlier [expr {$here - $time}]
    if {abs($earlier - $late) < abs([lindex $best 0] - $late)} { set best [list $earlier [$input getNet]] }
    if {$earlier > $late} break
    set driver [driver_of [$input getNet]]
  }
  if {[lindex $best 1] eq $net} { return {} }
  return [list [lindex $best 1] [lindex $best 0]]
}

# Put delay buffers ahead of a gate's clock pin, beside the gate
# A string beside the upstream driver would add the long wire to the gate
# behind a BUFx4; beside the gate the strong driver keeps the wire. The
# buffers are made in the database, since the resizer's insert_buffer stops
# once a global route has been read (EST-0104).
proc delay_at {gate count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [center [$gate getBBox]] x y
  set iterm [gate_clock_pin $gate]
  for {set k 0} {$k < $count} {incr k} {
    set upstream [$iterm getNet]
    set buffer [odb::dbInst_create $block $master ${name}_$k]
    set net [odb::dbNet_create $block ${name}_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set iterm [$buffer findITerm A]
  }
}

# Remove clock buffers that a tap left without loads
proc remove_idle_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [$output getBTermCount])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Estimate the wires from a global route
proc estimate_from_route {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route -congestion_iterations 30 -allow_congestion
  estimate_slice_parasitics $::build
  sta::worst_slack_cmd max
}

proc spine_offsets {} {
  set mean [mean_arrival core_clk slow]
  set offsets {}
  foreach pin [spine_registers] {
    set time [slow_time $pin core_clk]
    if {$time ne ""} { lappend offsets $pin [expr {$time - $mean}] }
  }
  return [list $mean $offsets]
}

proc report_spine {label} {
  lassign [spine_offsets] mean offsets
  set sorted [lsort -real [dict values $offsets]]
  puts [format "cts: %s: %d spine registers %+6.1f to %+6.1f ps of the mean %.1f ps at the slow corner" \
    $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $mean]
}

# Every move of a pass is judged on one estimate: all are decided before
# the first is made.
proc balance_spine {limit} {
  lassign [spine_offsets] mean offsets
  set groups {}
  set leaves {}
  dict for {pin offset} $offsets {
    set gate [branch_gate $pin]
    dict lappend groups $gate $offset
    dict lappend leaves $gate [list [driver_of [[sta::sta_to_db_pin $pin] getNet]] $offset]
  }
  dict for {gate values} $groups {
    set sorted [lsort -real $values]
    if {[lindex $sorted end] - [lindex $sorted 0] <= 20.0} continue
    dict unset groups $gate
    foreach entry [dict get $leaves $gate] {
      dict lappend groups {*}$entry
    }
  }
  set moves {}
  dict for {gate values} $groups {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    if {max(-$low, $high) <= $limit} continue
    set shift [expr {-($low + $high) / 2}]
    if {$shift > 0} {
      set count [expr {int(round($shift / $::buffer_delay))}]
      if {!$count} continue
      lappend moves [list $gate [llength $values] $low $high delay $count]
    } else {
      set tap [earlier_tap $gate [expr {-$shift}]]
      if {![llength $tap]} continue
      lappend moves [list $gate [llength $values] $low $high tap {*}$tap]
    }
  }
  foreach move $moves {
    lassign $move gate size low high kind what earlier
    set name [string map {. _ [ _ ] _ $ _ / _} [$gate getName]]
    if {$kind eq "delay"} {
      delay_at $gate $what spine_clock_delay_[incr ::spine_delays]_$name
      set done [expr {$what * $::buffer_delay}]
    } else {
      set iterm [gate_clock_pin $gate]
      $iterm disconnect
      $iterm connect $what
      set done [expr {-$earlier}]
    }
    puts [format "cts: %-40s %3d spine registers %+6.1f to %+6.1f ps of the mean, moved %+6.1f ps" \
      [$gate getName] $size $low $high $done]
  }
  return [llength $moves]
}

# The registers on the slice's port paths
proc port_registers {} {
  set found {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} { lappend found [get_full_name [get_cells -of_objects $pin]] }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} { lappend found [get_full_name [get_cells -of_objects $pin]] }
  }
  flop_clock_pins $found
}

# Bring late port register branches to the mean
# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps) of the mean register arrival at every corner. The tree builder
# hangs each stage-2 input buffer's slot registers behind a clock gate and a
# two-level subtree below a leaf of the ungated tree, about 70 ps after that
# leaf: on a global route the slot registers of one input stood +49.1 ps
# from the mean at SS (provision-trial-4), and in sign-off
# +45.4 ps (slice-signoff-21), +62.9 ps (slice-signoff-19) and +70.5 ps
# (provision-trial-3), the last two over the limit. Each gate whose port
# registers reach more than 30 ps after the mean takes its clock from an
# earlier net of its own branch (earlier_tap), by the middle of its port
# registers' spread, but never so far that its earliest port register comes
# more than 30 ps before the mean. The early side is mended after the
# chains are reordered (below). On with SLICE_PORT_BALANCE=1, which follows
# SLICE_ECO_PROVISION unless given.
proc balance_late_ports {limit} {
  set mean [mean_arrival core_clk slow]
  set groups {}
  foreach pin [port_registers] {
    set time [slow_time $pin core_clk]
    if {$time eq ""} continue
    dict lappend groups [branch_gate $pin] [expr {$time - $mean}]
  }
  set moves {}
  dict for {gate values} $groups {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    if {$high <= $limit} continue
    set shift [expr {min(($low + $high) / 2, $low + $limit)}]
    if {$shift < $::buffer_delay / 2} continue
    set tap [earlier_tap $gate $shift]
    if {![llength $tap]} {
      puts [format "cts: %-40s %3d port registers %+6.1f to %+6.1f ps of the mean, no earlier tap" \
        [$gate getName] [llength $values] $low $high]
      continue
    }
    lappend moves [list $gate [llength $values] $low $high {*}$tap]
  }
  foreach move $moves {
    lassign $move gate size low high net earlier
    set iterm [gate_clock_pin $gate]
    $iterm disconnect
    $iterm connect $net
    puts [format "cts: %-40s %3d port registers %+6.1f to %+6.1f ps of the mean, moved %+6.1f ps" \
      [$gate getName] $size $low $high [expr {-$earlier}]]
  }
  return [llength $moves]
}

# Balance unless SLICE_SPINE_BALANCE is 0
# With the balancing the spine registers met the 30 ps skew limit after
# routing (-17.7 to +14.5 ps at SS), but cluster 3 stood +13.3 ps from the
# mean at SS and +21.7 ps at FF, where release 1.1's stood at +15.6 and
# +12.0 ps, and the slice's sign-off missed hold by 1.6 ps and setup by 6.8
# ps at the clusters' X-net inputs (the run of 60a5cd9). That run's
# global-route stage chose the port budgets' reference register before its
# estimate. With the reference chosen on the estimate (53b5256), the
# balanced slice's sign-off met setup (+3.2 ps) and hold (+2.7 ps), and
# without the balancing it missed setup by 2.7 ps (slice-signoff-15 and -14,
# timing and routing alone), so the balancing is on by default.
proc report_ports {label} {
  set mean [mean_arrival core_clk slow]
  set offsets {}
  foreach pin [port_registers] {
    set time [slow_time $pin core_clk]
    if {$time ne ""} { lappend offsets [expr {$time - $mean}] }
  }
  set sorted [lsort -real $offsets]
  puts [format "cts: %s: %d core_clk port registers %+6.1f to %+6.1f ps of the mean at the slow corner" \
    $label [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

set spine_delays 0
set balance_spine [expr {$::env(SLICE_SPINE_BALANCE) eq "1"}]
set balance_ports [expr {$::env(SLICE_PORT_BALANCE) eq "1"}]
if {$balance_spine || $balance_ports} {
  estimate_from_route
  report_spine "before balancing"
  report_ports "before balancing"
  foreach pass {1 2 3 4 5 6} {
    set moved [expr {$balance_spine ? [balance_spine 10.0] : 0}]
    set ports [expr {$balance_ports ? [balance_late_ports 30.0] : 0}]
    set removed [remove_idle_clock_buffers]
    puts "cts: pass $pass moved $moved spine branches and $ports port register branches, removed $removed idle delay buffers"
    if {!$moved && !$ports} break
    estimate_from_route
    report_spine "after pass $pass"
    report_ports "after pass $pass"
  }
}
if {!$balance_spine} {
  puts "cts: spine branches left as the tree builder made them (SLICE_SPINE_BALANCE is not 1)"
}
if {!$balance_ports} {
  puts "cts: late port register branches left as the tree builder made them (SLICE_PORT_BALANCE is not 1)"
}

# Drop the balancing's global routes
# The global-route stage routes every net again but leaves the guides of
# nets without loads, which the detailed router then stops on (DRT-0222).
foreach net [$block getNets] {
  $net clearGuides
}

# Go back to the placement estimate and read the constraints again, since
# the mean register arrival and the register nearest it may have moved
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
estimate_parasitics -placement

# Reorder each chain against the clock
# Within a branch a chain now runs from the flops that the tree clocks
# latest to those it clocks earliest, leaf by leaf, so that no shift path
# needs a hold buffer. Leaves within 15 ps of each other count as equal
# and follow one another from west to east. Each chain keeps its flops and
# its lockup latches, and buffers that only served the old serial nets are
# removed.
proc chain_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend found $iterm
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {[$output getBTermCount] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
        lappend found $iterm
      } else {
        lappend found {*}[chain_pins $output]
      }
    }
  }
  return $found
}

proc slow_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    puts "cts: no clock reaches [$iterm getName /]"
    return 0.0
  }
  dict get [dict get $times [lindex [dict keys $times] 0]] slow
}

set arrivals {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set arrivals $inst [slow_arrival [$inst findITerm CLK]] }
}

set bucket 15e-12
set serial_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port] || $port < $first_chain} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set net [[[$iterm getInst] findITerm Y] getNet] }
  }
  set start $net
  set segments {{}}
  set ends {}
  while 1 {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} { lappend serial_buffers $inst }
    }
    set next [chain_pins $net]
    if {[llength $next] != 1} { error "chain $port forks or breaks after [$net getName]" }
    set inst [$next getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lset segments end [concat [lindex $segments end] [list $inst]]
      set net [[$inst findITerm QN] getNet]
    } elseif {[string match DLL* $master]} {
      lappend ends $next
      lappend segments {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend ends $next
      break
    }
  }
  set previous $start
  foreach members $segments end $ends {
    set leaves {}
    foreach inst $members {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set ranked {}
    dict for {leaf flops} $leaves {
      set sum 0.0
      set x 0
      foreach inst $flops {
        set sum [expr {$sum + [dict get $arrivals $inst]}]
        incr x [lindex [center [$inst getBBox]] 0]
      }
      lappend ranked [list [expr {-int(floor($sum / [llength $flops] / $bucket))}] [expr {$x / [llength $flops]}] $flops]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      set flops [lindex $entry 2]
      set keyed [lmap inst $flops { list [lindex [center [$inst getBBox]] 1] $inst }]
      foreach pair [lsort -integer -index 0 $keyed] {
        set serial [[lindex $pair 1] findITerm SI]
        $serial disconnect
        $serial connect $previous
        set previous [[[lindex $pair 1] findITerm QN] getNet]
      }
    }
    $end disconnect
    $end connect $previous
    if {[string match DLL* [[[$end getInst] getMaster] getName]]} { set previous [[[$end getInst] findITerm Q] getNet] }
  }
  puts "cts: chain $port reordered over [llength $segments] branches"
}
set removed 0
foreach inst [lsort -unique $serial_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] > 1 || [$output getBTermCount]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: $removed buffers of the old serial nets removed"
estimate_parasitics -placement

# Read the cluster's insertion delay from its views
# It is the mean of the rising clock tree paths, min and max, as the mean
# register arrival of the top is.
proc insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set sum 0.0
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $side]
    if {![regexp $pattern $text -> value]} { error "$file has no $side clock tree path" }
    set sum [expr {$sum + $value}]
  }
  expr {$sum / 2}
}

# Report each cluster's register arrival against the top's
proc cluster_skew {} {
  set result {}
  foreach corner {slow fast} {
    set insertion [insertion $::env(CLUSTER_[string toupper $corner]_LIB)]
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] $corner]]
    foreach pin [get_pins -hierarchical g_cluster*/clk] {
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
      set skew [expr {$arrival + $insertion - $mean}]
      puts [format "cts: %-6s %-32s pin %6.1f ps + insertion %6.1f ps, %+6.1f ps against the top's mean %6.1f ps" \
        $corner [get_full_name $pin] $arrival $insertion $skew $mean]
      dict lappend result $corner $skew
    }
  }
  return $result
}

# Put delay buffers ahead of some pins of one net
# Each new buffer stands beside the net's driver and takes over the pins, so
# the buffers form a string from the driver.
proc delay_ahead {pins count name} {
  for {set k 0} {$k < $count} {incr k} {
    set net [get_nets -of_objects [lindex $pins 0]]
    set driver [driver_of [sta::sta_to_db_net $net]]
    lassign [center [$driver getBBox]] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_$k -net_name ${name}_${k}_net
    set pins [get_pins [[driver_of [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getName]/A]
  }
}

# Align axi_clk with core_clk
# The two are related, and the AXI slave's registers face the core's. The
# tree builder balances each clock on its own, so the difference of their
# mean register arrivals, averaged over the two corners, is made up by delay
# buffers after the earlier multiplexer.
foreach pass {1 2} {
  set difference 0.0
  foreach corner {slow fast} {
    set difference [expr {$difference + ([mean_arrival core_clk $corner] - [mean_arrival axi_clk $corner]) / 2}]
  }
  set count [expr {int(round(abs($difference) / $buffer_delay))}]
  puts "cts: axi_clk comes [format %.1f $difference] ps before core_clk, [expr {$difference > 0 ? "axi" : "core"}] gets $count delay buffers"
  if {!$count} break
  set early [expr {$difference > 0 ? "axi" : "core"}]
  set mux [get_cells u_clock_control.u_${early}_clk_mux.u_mux]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]] -filter "direction == input"]
  delay_ahead $loads $count ${early}_clock_delay_$pass
  estimate_parasitics -placement
}

# Trim each cluster's branch
# Delay buffers below each cluster's root gate bring its registers to 12 ps
# after the top's mean at SS, where setup is judged, and 8 ps after it at
# FF, where hold is. The late side serves the X-net inputs, whose diagonal
# words cross the spine after 616 ps outside, while the cluster's outputs
# keep about 100 ps. The stage after routing then places each cluster
# between setup and hold at its own inputs.
#
# The branch is timed on a global route with the slice's calibrated wire
# figures. On the routed layout of slice-route-11 the placement estimate
# read the four clusters -12.0 to +4.5 ps off extraction at SS and -7.3 to
# +3.2 ps at FF, the global-route estimate -5.9 to +0.3 ps and -3.0 to +2.3
# ps (run trim-estimate-1). Whole LVT BUFx4, each about 25 ps at SS and 15
# ps at FF, had left the clusters anywhere from +3.7 to +31.0 ps at SS and
# +13.5 to +30.9 ps at FF after routing (clock-skew-15). An RVT BUFx4 in
# place of an LVT one adds 7.3 ps at SS and 2.2 ps at FF (trim-estimate-1),
# so the string mixes the two: its length and mix are chosen on the
# buffers' delays (LVT 25.5 and 15.0 ps, RVT 32.8 and 17.2 ps at SS and FF),
# and then every mix of LVT and RVT over the string and the pin's buffer
# that keeps at least one of each is timed, and the one nearest the targets
# (least sum of the squared distances at the two corners) is kept. A
# cluster's own tree slows less from FF to SS than the top's, so a branch
# may stay later at FF than at SS whatever the mix. The swaps keep
# footprint, pins and wires; the stage after routing makes the same kind
# on extraction, either way, since each branch keeps both kinds.
set cluster_target {slow 12.0 fast 8.0}
set buffer_model {L {25.5 15.0} R {32.8 17.2}}

proc cluster_offsets {} {
  set result {}
  foreach corner {slow fast} {
    set insertion [insertion $::env(CLUSTER_[string toupper $corner]_LIB)]
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] $corner]]
    foreach pin [get_pins -hierarchical g_cluster*/clk] {
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
      dict lappend result $corner [expr {$arrival + $insertion - $mean}]
    }
  }
  return $result
}

proc trim_cost {offsets index} {
  set cost 0.0
  foreach corner {slow fast} {
    set offset [lindex [dict get $offsets $corner] $index]
    set cost [expr {$cost + ($offset - [dict get $::cluster_target $corner]) ** 2}]
  }
  return $cost
}

# Put a string of buffers of the given masters ahead of an input pin,
# beside its cell, the first master nearest the pin
proc string_ahead {iterm masters name} {
  set block [ord::get_db_block]
  lassign [center [[$iterm getInst] getBBox]] x y
  set made {}
  foreach master $masters {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_[llength $made]]
    set net [odb::dbNet_create $block ${name}_[llength $made]_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend made $buffer
    set iterm [$buffer findITerm A]
  }
  return $made
}

proc vt_of {master flavor} {
  regsub {_75t_[LR]$} $master _75t_$flavor
}

estimate_from_route
set offsets [cluster_offsets]
set trimmed 0
set strings {}
foreach index {0 1 2 3} pin [get_pins -hierarchical g_cluster*/clk] {
  set best {}
  for {set count 0} {$count <= 8} {incr count} {
    for {set slow_vt 0} {$slow_vt <= $count} {incr slow_vt} {
      set cost 0.0
      foreach corner {slow fast} k {0 1} {
        set offset [expr {[lindex [dict get $offsets $corner] $index] \
          + ($count - $slow_vt) * [lindex [dict get $buffer_model L] $k] + $slow_vt * [lindex [dict get $buffer_model R] $k]}]
        set cost [expr {$cost + ($offset - [dict get $cluster_target $corner]) ** 2}]
      }
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $count $slow_vt] }
    }
  }
  lassign $best cost count slow_vt
  set masters [concat [lrepeat $slow_vt BUFx4_ASAP7_75t_R] [lrepeat [expr {$count - $slow_vt}] BUFx4_ASAP7_75t_L]]
  set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  puts [format "cts: %s at %+.1f ps (SS) and %+.1f ps (FF) of the mean gets %d LVT and %d RVT delay buffers" \
    [get_full_name $pin] [lindex [dict get $offsets slow] $index] [lindex [dict get $offsets fast] $index] \
    [expr {$count - $slow_vt}] $slow_vt]
  dict set strings $index [concat [string_ahead [$driver findITerm A] $masters cluster_${index}_clock_delay] [list $driver]]
  incr trimmed $count
}
puts "cts: $trimmed delay buffers added below the cluster root gates"

estimate_from_route
global_route -start_incremental
set swaps 0
foreach index {0 1 2 3} {
  set buffers [dict get $strings $index]
  set masters [lmap inst $buffers { [$inst getMaster] getName }]
  set best {}
  for {set mix 0} {$mix < (1 << [llength $buffers])} {incr mix} {
    set bits [split [format %0[llength $buffers]b $mix] ""]
    if {[llength $buffers] > 1 && ("0" ni $bits || "1" ni $bits)} continue
    foreach inst $buffers master $masters bit $bits {
      set twin [vt_of $master [expr {$bit ? "R" : "L"}]]
      if {[[$inst getMaster] getName] ne $twin} { $inst swapMaster [[ord::get_db] findMaster $twin] }
    }
    set cost [trim_cost [cluster_offsets] $index]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost [lmap inst $buffers { [$inst getMaster] getName }]]
    }
  }
  foreach inst $buffers master $masters chosen [lindex $best 1] {
    if {[[$inst getMaster] getName] ne $chosen} { $inst swapMaster [[ord::get_db] findMaster $chosen] }
    if {$chosen ne $master} {
      puts "cts: cluster $index: [$inst getName] takes $chosen"
      incr swaps
    }
  }
}
global_route -end_incremental -allow_congestion
puts "cts: $swaps threshold-voltage swaps in the cluster branches"
cluster_skew
foreach net [$block getNets] {
  $net clearGuides
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
estimate_parasitics -placement
cluster_skew

# Bring early port registers to the mean
# Sign-off holds every register on a port path within 5% of the period
# (58.8 ps) of the mean register arrival, at every corner. The tree builder
# hung one staging register (bank_wd[6]) near the root of its branch, 58 ps
# before the mean here and 72.2 ps before it after routing (slice-signoff-1).
# A port register more than 30 ps before the mean at the slow corner gets a
# string of delay buffers ahead of its clock pin, one for each buffer delay
# that it is early.
set delayed 0
foreach clock {core_clk axi_clk} {
  set mean [mean_arrival $clock slow]
  foreach pin [port_registers] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} continue
    set early [expr {$mean - [sta::time_sta_ui [dict get $times $clock slow]]}]
    if {$early <= 30.0} continue
    set count [expr {int(round($early / $buffer_delay))}]
    set name [string map {. _ [ _ ] _ $ _ / _} [get_full_name $pin]]
    delay_ahead $pin $count port_clock_delay_$name
    puts "cts: [get_full_name $pin] of $clock [format %.1f $early] ps before the mean, $count delay buffers"
    incr delayed $count
  }
}
if {$delayed} { estimate_parasitics -placement }
puts "cts: $delayed delay buffers ahead of early port registers"

# Repair the tree's nets and legalize
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Repair setup at the slow corner and hold at the fast one
# scan_en is freed here so that the shift paths through the serial inputs
# get hold repair too. Every gate is open in shift and the same tree clocks
# both modes.
# The constraints are read again on this estimate: at_mean_arrival takes
# the register nearest the mean as every port budget's reference when the
# constraints are read, on the arrivals that the session has then
# (specification, Slice timing in the flow).
estimate_parasitics -placement
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
unset_case_analysis [get_ports scan_en]
repair_design
set start [clock seconds]
repair_timing -setup -skip_pin_swap -setup_margin 10

# Keep hold buffers off the X-net input pins
# An X-net input feeds the cluster beside it, where hold binds at the fast
# corner, and the diagonal of the cluster across the spine, where setup binds
# at the slow one. A hold buffer between the pin and its port buffer delayed
# both branches (setup -42.7 ps after global routing), so the repair must
# place it on the near branch.
set xnet_pin_nets [get_nets [lmap port [get_ports -filter "direction == input" xnet_*] {get_full_name $port}]]
set_dont_touch $xnet_pin_nets
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_dont_touch $xnet_pin_nets
puts "cts: timing repair took [expr {[clock seconds] - $start}] s"
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
cluster_skew
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/cts.odb
