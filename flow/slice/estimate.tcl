# Slice global-route estimate

# Estimate the clock nets and all other nets with figures of their own
# The estimate takes one set of layer figures for every net, so it runs once
# with the clock figures and once with those of all nets, and the clock
# nets' part of the first replaces theirs in the second. The resizer keeps
# the clock nets' parasitics, since it changes no clock net, and estimates
# the nets that it changes with the figures of all nets, which stay set.
proc estimate_slice_parasitics {build} {
  set clocks [open $build/estimate_clock_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $clocks [$net getName] }
  }
  close $clocks
  source $::slice_scripts/clock_rc.tcl
  estimate_parasitics -global_routing -spef_file $build/estimate_clock.spef
  source $::slice_scripts/layer_rc.tcl
  estimate_parasitics -global_routing -spef_file $build/estimate_signal.spef
  exec python3 $::slice_scripts/merge_spef.py $build/estimate_clock_fast.spef $build/estimate_signal_fast.spef \
    $build/estimate_clock_nets.txt $build/estimate.spef
  read_spef $build/estimate.spef
}
set ::slice_scripts [file dirname [info script]]
