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
