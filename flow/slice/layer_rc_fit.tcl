# Slice wire parasitics fit

# Each estimate below gives one routing layer a capacitance of 1 fF/um and
# every other layer none, so a net's estimated capacitance is its guide
# length on that layer. The extracted parasitics of the same database are
# what the figures are fitted to. layer_rc_fit.py then writes
# $build/layer_rc/layer_rc.tcl and $build/layer_rc/clock_rc.tcl.
set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/route.odb
source [file dirname [info script]]/corners.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/layer_rc

# Write the guide length of every net on each layer
set layers {M1 M2 M3 M4 M5 M6 M7}
foreach probe $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 1e-10 -capacitance [expr {$layer eq $probe ? 1.0 : 1e-10}]
  }
  estimate_parasitics -global_routing -spef_file $build/layer_rc/$probe.spef
  puts "layer_rc_fit: guide lengths on $probe written"
}

# List the clock nets
set file [open $build/layer_rc/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $file [$net getName] }
}
close $file

# Extract the routed slice
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/layer_rc/extracted.spef

# Fit the figures
puts [exec python3 [file dirname [info script]]/layer_rc_fit.py $build/layer_rc]
