# Flat timing, libraries and parasitics

# Read the libraries of the corner
# Liberty warnings about timing groups on output pins are noise from the
# ASAP7 views.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read the slice and cluster netlists
# Taps have no timing view and become black boxes, which is harmless. The
# runner fails on any other black box.
read_verilog $::env(FLAT_CLUSTER_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)

# Annotate one slice copy and its four clusters
# The cluster's SPEF is written in its own frame, so it is read once for
# every instance under that instance's path.
proc read_slice_parasitics {prefix} {
  set pattern [expr {$prefix eq "" ? "*" : "$prefix/*"}]
  set clusters [get_cells -filter "ref_name == pea_cluster" $pattern]
  puts "flat: [llength $clusters] cluster instances under '$prefix'"
  if {[llength $clusters] != 4} {
    error "expected 4 instances of pea_cluster under '$prefix', found [llength $clusters]"
  }
  foreach cluster $clusters {
    if {![get_property $cluster is_hierarchical]} {
      error "[get_full_name $cluster] is a black box, not the cluster netlist"
    }
  }
  if {$::env(FLAT_SLICE_SPEF) eq ""} {
    puts "flat: no parasitics"
    return
  }
  if {$prefix eq ""} {
    read_spef $::env(FLAT_SLICE_SPEF)
  } else {
    read_spef -path $prefix $::env(FLAT_SLICE_SPEF)
  }
  foreach cluster $clusters {
    read_spef -path [get_full_name $cluster] $::env(FLAT_CLUSTER_SPEF)
  }
}

# Count drivers with loads that the SPEF missed
# Unread ports and dangling outputs have no net to annotate, so a driver
# without loads is passed. The inputs that both copies of a pair share have
# no SPEF of their own and time no judged path, so a pair passes its ports.
proc missing_parasitics {{pass_ports 0}} {
  if {$::env(FLAT_SLICE_SPEF) eq ""} {
    return 0
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set missing 0
  set section ""
  foreach line [split $listing \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {$pass_ports} {
      continue
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      if {$missing < 10} {
        puts "flat: parasitics missing ($section) on $name"
      }
      incr missing
    }
  }
  return $missing
}

# Derate the private memories as the cluster does
# The slice constraints derate only the staging banks. The private memories
# have a typical view only too, so they get the cluster's 10%.
proc derate_private_memories {} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}

# Read a mode's constraints against the slice's own mean clock arrival
# Sign-off counts each level's port budgets from the mean clock arrival at
# that level's own registers. Timed flat, the clusters' flip-flops are leaf
# cells of the slice too and would pull the mean towards the clusters, so
# at_mean_arrival is replaced, right after the constraints source it, by one
# that leaves out the registers inside the cluster instances and the
# memories.
proc read_level_constraints {sdc} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set helper [lsearch -all -regexp $lines {^\s*source\s+/opt/signoff/sdc.tcl\s*$}]
  if {[llength $helper] != 1} {
    error "$sdc sources /opt/signoff/sdc.tcl [llength $helper] times, not once"
  }
  uplevel #0 [join [lrange $lines 0 $helper] \n]
  proc ::at_mean_arrival {clock} { slice_mean_arrival $clock }
  uplevel #0 [join [lrange $lines [expr {$helper + 1}] end] \n]
}

proc slice_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  if {!$::clock_tree_built} {
    return [list -clock $name]
  }
  set_propagated_clock [all_clocks]

  # Collect the latencies of the slice's own registers
  set clusters [lmap cell [get_cells -filter "ref_name == pea_cluster" *] { get_full_name $cell }]
  set memories [lmap cell [get_lib_cells */*] {
    if {![get_property $cell is_memory]} continue
    get_name $cell
  }]
  set all [::clock_arrival::latencies $memories]
  if {![dict exists $all $name]} {
    error "no register is clocked by $name"
  }
  set own {}
  set sum_all 0.0
  dict for {pin corners} [dict get $all $name] {
    set time [lindex [dict values $corners] 0]
    set sum_all [expr {$sum_all + $time}]
    if {[lsearch -exact $clusters [lindex [split [get_full_name $pin] /] 0]] < 0} {
      dict set own $pin $time
    }
  }
  if {![dict size $own]} {
    error "no register of the slice's own is clocked by $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]

  # Take the rising register nearest the mean as the reference
  set best {}
  foreach pin [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [dict keys $own]] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off [expr {abs([lindex [dict values [dict get $rising $name]] 0] - $mean)}]
    if {![llength $best] || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  if {![llength $best]} {
    error "every register of the slice's own sees $name inverted"
  }
  set pin [lindex $best 1]
  puts [format "flat: %s mean %.1f ps over %d slice registers (%.1f ps over all %d), reference %s" $name \
    [sta::time_sta_ui $mean] [dict size $own] [sta::time_sta_ui [expr {$sum_all / [dict size [dict get $all $name]]}]] \
    [dict size [dict get $all $name]] [get_full_name $pin]]
  return [list -clock $name -reference_pin $pin]
}
