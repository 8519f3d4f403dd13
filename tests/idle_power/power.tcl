# Standard-cell power of one activity window

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the typical corner
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]
    if {![llength $found]} {
      error "no typical Liberty for $group $vt"
    }
    read_liberty [lindex $found end]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Read both levels as one design
# The cluster netlist defines pea_cluster, so its cells count as the slice's.
read_verilog $::env(POWER_CLUSTER_NETLIST)
read_verilog $::env(POWER_SLICE_NETLIST)
link_design pea_slice
read_sdc $::env(POWER_SDC)

# Read the parasitics where the flow has written them
if {$::env(POWER_SLICE_SPEF) ne ""} {
  read_spef $::env(POWER_SLICE_SPEF)
  foreach cluster [get_cells -filter "ref_name == pea_cluster" *] {
    read_spef -path [get_full_name $cluster] $::env(POWER_CLUSTER_SPEF)
  }
  report_parasitic_annotation

  # Sort the drivers without parasitics by their loads
  # A driver whose net reaches no input pin and no output port has no
  # capacitance to switch with or without parasitics, so it cannot change
  # the figure. The runner fails on any other.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set drivers 0
  set loaded {}
  foreach line [split $unannotated "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    incr drivers
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net]} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend loaded "$name ($loads loads)"
    }
  }
  puts "Unannotated drivers listed: $drivers, with loads: [llength $loaded]"
  foreach driver [lrange $loaded 0 19] {
    puts "  unannotated with loads: $driver"
  }
}

# Annotate and report
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6
