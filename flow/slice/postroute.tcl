# Slice timing repair after routing

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/holdfix.odb
set block [ord::get_db_block]

# Time the routed slice with extracted parasitics
# Both corners are loaded, each with its own cluster view. The kit has one
# set of extraction rules, so both read the same SPEF.
source [file dirname [info script]]/corners.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/postroute.spef
read_spef $build/postroute.spef
set ::clock_tree_built 1
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Balance each cluster's setup and hold on extracted wires
# The tree stage trimmed each cluster's branch on a global-route estimate,
# which read the clusters up to 5.9 ps early at SS (trim-estimate-1) and
# 19.6 ps early on slice-route-12, whose routing took the long net of the
# leaf that feeds clusters 2 and 3's root gates from 20.6 to 26.1 fF. A later cluster gains setup at its pins and loses hold, and an
# RVT BUFx4 in place of an LVT one moves it 7.3 ps at SS but only 2.2 ps at
# FF, so each such swap widens the window between the two. Every mix of LVT
# and RVT over the buffers below the cluster's root gate, which keeps
# footprint, pins and routing, is timed. The one kept misses setup and hold
# at the cluster's data pins by least in sum, then leaves the most of the
# lesser of the worst setup slack and the worst hold slack less 5 ps, and
# then stands nearest the tree stage's targets, among those that keep the
# cluster within 25 ps of the top's mean at both corners (the project's
# skew limit is 30 ps) or no further from it than the present mix; the
# present mix stays if none is better. The 5 ps
# were set for the view's optimism on hold that flat timing found while the
# view's checks were scalars written at 40 ps of data slew (4.4 ps,
# flat-timing-7). The checks now follow the data slew, and the margin stands
# for the clock edge at the cluster's pin, which the view takes as ideal. On slice-route-12 the clusters' worst setup ran 14 to 26
# ps under their offset at SS, and their worst hold 20 to 33 ps over minus
# their offset at FF, so each cluster has a place of its own.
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

set cluster_target {slow 12.0 fast 8.0}
proc cluster_offsets {pin} {
  set result {}
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] $corner]]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
    dict set result $corner [expr {$arrival + [insertion $::env(CLUSTER_[string toupper $corner]_LIB)] - $mean}]
  }
  return $result
}

proc trim_cost {offsets} {
  set cost 0.0
  foreach corner {slow fast} {
    set cost [expr {$cost + ([dict get $offsets $corner] - [dict get $::cluster_target $corner]) ** 2}]
  }
  return $cost
}

proc branch_buffers {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

proc cluster_slack {cluster} {
  set result {max 1e9 min 1e9}
  foreach pin [get_pins -of_objects $cluster] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name]} continue
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack ne "" && $slack < [dict get $result $side]} { dict set result $side $slack }
    }
  }
  return $result
}

proc vt_of {master flavor} {
  regsub {_75t_[LR]$} $master _75t_$flavor
}

proc furthest {offsets} {
  expr {max(abs([dict get $offsets slow]), abs([dict get $offsets fast]))}
}

proc better {a b} {
  lassign $a violation margin cost
  lassign $b best_violation best_margin best_cost
  if {$violation > $best_violation + 0.5} { return 1 }
  if {$violation < $best_violation - 0.5} { return 0 }
  if {$margin > $best_margin + 0.5} { return 1 }
  if {$margin < $best_margin - 0.5} { return 0 }
  expr {$cost < $best_cost}
}

proc score {slack offsets} {
  set setup [dict get $slack max]
  set hold [dict get $slack min]
  list [expr {min(0.0, $setup) + min(0.0, $hold)}] [expr {min($setup, $hold - 5.0)}] [trim_cost $offsets]
}

proc balance_clusters {label} {
  foreach pin [get_pins -hierarchical g_cluster*/clk] {
    set cluster [get_cells -of_objects $pin]
    set buffers [lmap inst [branch_buffers $pin] { get_cells [$inst getName] }]
    set masters [lmap cell $buffers { get_property $cell ref_name }]
    set start [cluster_offsets $pin]
    set start_slack [cluster_slack $cluster]
    set best [list [score $start_slack $start] $masters $start $start_slack]
    for {set mix 0} {$mix < (1 << [llength $buffers])} {incr mix} {
      set mixed {}
      foreach cell $buffers master $masters bit [split [format %0[llength $buffers]b $mix] ""] {
        set twin [vt_of $master [expr {$bit ? "R" : "L"}]]
        if {[get_property $cell ref_name] ne $twin} { replace_cell $cell [lindex [get_lib_cells */$twin] 0] }
        lappend mixed $twin
      }
      set offsets [cluster_offsets $pin]
      if {[furthest $offsets] > max(25.0, [furthest $start])} continue
      set slack [cluster_slack $cluster]
      set score [score $slack $offsets]
      if {[better $score [lindex $best 0]]} { set best [list $score $mixed $offsets $slack] }
    }
    lassign $best score chosen offsets slack
    set swaps 0
    foreach cell $buffers master $masters twin $chosen {
      if {[get_property $cell ref_name] ne $twin} { replace_cell $cell [lindex [get_lib_cells */$twin] 0] }
      if {$twin ne $master} { incr swaps }
    }
    puts [format "postroute: %s: %s registers %+.1f ps (SS) and %+.1f ps (FF) against the top's mean, %+.1f and %+.1f ps before %d swaps, worst setup %.1f and hold %.1f ps at its pins" \
      $label [get_full_name $pin] [dict get $offsets slow] [dict get $offsets fast] [dict get $start slow] [dict get $start fast] \
      $swaps [dict get $slack max] [dict get $slack min]]
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
balance_clusters "before the setup repair"
report_worst_slack -max
report_worst_slack -min

# Repair setup by threshold voltage, and size where that is not enough
# A cell and its LVT and RVT twins share footprint and pins, so a swap leaves
# the routing as it is; the few cells that the repair sizes up are
# legalized and routed again by the final stage. The router's incremental
# mode is opened first, because the resizer tells it of every swap and
# crashes without it. Sign-off read the worst X-net input 9.4 ps worse than
# this stage's timing after the final stage (slice-signoff-4: -1.6 against
# +7.7 ps, xnet_e_in[50] into g_cluster[1]), so the repair works to 15 ps.
# Letting it size cells up as well (slice-final-6: 43 cells) made the final
# stage's reroute around them cost the spine-crossing inputs more than the
# sizes gained (-4.8 against -3.6 ps in the flow's own extraction).
repair_timing -setup -sequence vt_swap -setup_margin 15

# Balance the clusters again
# The repair's swaps speed up data paths into the clusters, which costs
# hold there: on slice-route-12 cluster 3's worst hold at its pins went
# from 3.3 to -0.2 ps at FF.
balance_clusters "after the setup repair"

# Keep the repair's sizes
# The repair sizes a few cells up in this mode, most of them repeaters on
# the X-net branches that cross the spine. Taking such a resize back
# (slice-route-3, and the first try of this layout) left the branch's
# repeater a BUFx2 behind 119 ps of wire slew, and the cluster input at 49.7
# ps of slew and -25.6 ps of setup. The final stage legalizes every resized
# cell alone and routes the nets around it again.
proc vt_base {master} { regsub {_ASAP7_75t_\w+$} $master {} base; return $base }
proc vt_flavor {master} { regsub {^.*_ASAP7_75t_} $master {} flavor; return $flavor }
set resized 0
foreach inst [$block getInsts] {
  set old [dict get $before [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[vt_base $master] ne [vt_base $old]} {
    puts "postroute: [$inst getName] sized from $old to $master"
    incr resized
  }
}
puts "postroute: $resized cells sized by the setup repair"

# Size up the drivers of nets that break the slew limit
# The slice has no SLVT cells, so a driver takes the next drive strength of
# its kind in its own threshold voltage. A driver with no larger twin gets a
# buffer halfway to the pin in the final stage (splits.txt). The X-net
# repeaters are BUFx12f already, and after routing the wire behind them
# still gave up to 54 ps at 19 cluster pins, where global routing had read
# them under 34 ps (release run).
set next_size {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f
  BUFx4 BUFx6f INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8 INVx8 INVx11 INVx11 INVx13}
# A driver sized once may still break the limit (cluster 2's xnet_sw_in[2]
# stayed at 44.0 ps behind a BUFx4f in sign-off, the run after 8af03a9), so
# the sizing repeats until no pin is over or each one left is split.
set splits [open $build/splits.txt w]
set split_pins {}
for {set round 1} {$round <= 4} {incr round} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set slews [utl::teeStringEnd]
  set changed 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $slews] {
    if {$pin in $split_pins} continue
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    set twin NULL
    if {[dict exists $next_size [vt_base $master]]} {
      set twin [[ord::get_db] findMaster [dict get $next_size [vt_base $master]]_ASAP7_75t_[vt_flavor $master]]
    }
    if {$twin eq "NULL"} {
      puts "postroute: no larger twin of $master for the slew at $pin, split halfway"
      puts $splits [list $pin [$inst getName]]
      lappend split_pins $pin
      continue
    }
    puts "postroute: round $round, [$inst getName] sized from $master to [$twin getName] for the slew at $pin"
    $inst swapMaster $twin
    incr changed
  }
  if {!$changed} break
}
close $splits
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/postroute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/postroute_hold.rpt

# Write the swaps for the final stage
# Extraction has dropped the router's patches from this session's database,
# so the final stage makes the same swaps on the routed database.
set file [open $build/swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before [$inst getName]]} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
