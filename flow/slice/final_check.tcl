# Slice final stage: slew check of the rerouted slice
# Run by final.tcl in a session of its own, since extraction would drop the
# router's patches from the final stage's database. It reads the slow corner
# alone, as sign-off's slow session does, extracts, reads the constraints on
# the extracted parasitics, and lists each driver whose load pin stands over
# its slew limit less a margin, with the change that final.tcl makes.

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set margin $::env(FINAL_CHECK_MARGIN)
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CLUSTER_SLOW_LIB)
read_db $::env(FINAL_CHECK_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_check.spef
read_spef $build/final_check.spef
set ::clock_tree_built 1
source constraints/slice_func.sdc

# Find every pin over its limit less the margin
# The cluster view bounds the slew at each data input (flow/cluster/view_ocv.tcl),
# and the rerouted wires behind those pins changed their slew by up to 10 ps
# in the run of 53b5256 (38.5 to 48.7 ps at cluster 1's xnet_sw_in[3], where
# the wire gained coupling to its rerouted neighbours). Each cluster pin is
# held to its limit less the margin; any other pin is listed by
# report_check_types only once it is over its limit.
proc vt_base {master} { regsub {_ASAP7_75t_\w+$} $master {} base; return $base }
proc vt_flavor {master} { regsub {^.*_ASAP7_75t_} $master {} flavor; return $flavor }
set next_size {BUFx2 BUFx3 BUFx3 BUFx4f BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f
  BUFx4 BUFx6f INVx1 INVx2 INVx2 INVx3 INVx3 INVx4 INVx4 INVx5 INVx5 INVx6 INVx6 INVx8 INVx8 INVx11 INVx11 INVx13}
set channel [open $::env(CLUSTER_SLOW_LIB)]
set view [read $channel]
close $channel
if {![regexp {max_transition : ([0-9.]+);} $view -> cluster_limit]} { error "final_check: the cluster view states no slew limit" }
set pins {}
foreach pin [get_pins -hierarchical g_cluster*/*] {
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $cluster_limit - $margin} { lappend pins [list [get_full_name $pin] $slew $cluster_limit] }
}
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set parsed 0
foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $report] {
  incr parsed
  if {[lsearch -index 0 $pins $name] < 0} { lappend pins [list $name $slew $limit] }
}
if {$parsed != [regexp -all {\(VIOLATED\)} $report]} { error "final_check: a slew violation line was not understood" }
set listed {}
set file [open $::env(FINAL_CHECK_OUT) w]
foreach item $pins {
  lassign $item name slew limit
  set pin [get_pins $name]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} { error "final_check: $name at $slew ps has no driving cell" }
  set cell [get_cells -of_objects $driver]
  set inst [get_full_name $cell]
  if {$inst in $listed} continue
  lappend listed $inst
  set master [get_property $cell ref_name]
  if {[vt_flavor $master] eq "R"} {
    set change [list vt [string map {_75t_R _75t_L} $master]]
  } elseif {[dict exists $next_size [vt_base $master]]} {
    set change [list size [dict get $next_size [vt_base $master]]_ASAP7_75t_[vt_flavor $master]]
  } else {
    set change [list split {}]
  }
  puts [format "final_check: %s at %.1f ps (limit %.1f), driver %s (%s): %s" $name $slew $limit $inst $master $change]
  puts $file [list $name $inst {*}$change]
}
set found [llength $pins]
close $file
puts "final_check: $found pins over their limit less $margin ps"

# List the cells on the paths short of setup
# With FINAL_CHECK_SETUP_OUT set, each setup endpoint whose slack at SS is
# below FINAL_CHECK_SETUP_MARGIN gets its worst path read, and every
# combinational RVT cell on the path's data side is listed for its LVT twin,
# which has the same footprint. final.tcl has the fast corner judge each
# swap's hold (final_guard.tcl) before it makes it.
if {[info exists ::env(FINAL_CHECK_SETUP_OUT)]} {
  set setup_margin $::env(FINAL_CHECK_SETUP_MARGIN)
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
  # The paths are read out first: a later query that searches again frees
  # them (a session that asked for hold slack between two paths crashed).
  set paths {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] { lappend pins [get_property $point pin] }
    lappend paths [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $pins]
  }
  set listed {}
  set file [open $::env(FINAL_CHECK_SETUP_OUT) w]
  foreach path $paths {
    lassign $path endpoint slack pins
    set swaps 0
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[vt_flavor $master] ne "R" || [regexp {^(DFF|DHL|DLL|SDF|ICG|ASYNC)} $master]} continue
      set inst [get_full_name $cell]
      if {$inst in $listed} continue
      lappend listed $inst
      incr swaps
      puts $file [list $inst [string map {_75t_R _75t_L} $master] $endpoint]
    }
    puts [format "final_check: setup %.2f ps at %s, %d RVT cells listed on its path" $slack $endpoint $swaps]
  }
  close $file
  puts "final_check: [llength $paths] setup endpoints below $setup_margin ps, [llength $listed] cells listed for LVT"
}
