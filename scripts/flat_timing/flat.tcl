# Flat slice timing, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
puts "flat: slice in mode $mode at the $corner corner"
source [file dirname [info script]]/load.tcl

# Link the slice with its clusters
link_design pea_slice
read_slice_parasitics ""
puts "RESULT $mode $corner parasitics missing [missing_parasitics]"

# Read the constraints
# Clocks are propagated once the tree is built. A placed database has no
# tree, so its clocks stay ideal. The port budgets count from the slice's
# own mean, as at sign-off. The private memories get the cluster's derate,
# which the slice constraints leave out.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_level_constraints $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
derate_private_memories

# Report the worst paths
puts "flat: timing"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $out/setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 200 > $out/hold_ends.rpt

# Print the figures for the runner
# Slack is INF when nothing is timed, which the runner takes as a failure.
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "RESULT %s %s %s wns %s tns %s" $mode $corner $check $wns $tns]
}
puts "flat: done"
