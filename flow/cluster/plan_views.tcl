# Cluster planning views for the slice

set previous grt
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/view_ocv.tcl
source $platform/setRC.tcl

# Estimate the wires from a fresh global route
# The slice is placed, clocked and routed on these views while the cluster
# is routed, so they time the block as its global routing does. Pin access
# is left to the router, because computing it first takes about 13 minutes
# of CPU here and moves the estimate little.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route
estimate_parasitics -global_routing

# Read the constraints without drivers
# write_timing_model counts a port's driving cell into every arc.
set file [open constraints/cluster_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
file mkdir $build/plan
set file [open $build/plan/views_$corner.sdc w]
puts $file $constraints
close $file
set max_slew 40
set ocv [measure_inside_ocv $view_slews $max_slew]
set ::clock_tree_built 1
source $build/plan/views_$corner.sdc

# Characterize the inputs at the slew limit
# The checks are then written as tables over the slews of view_slews.
set_input_transition $max_slew [get_ports -filter "direction == input" {rst_n instr_* row_* dn_* up_* xnet_*}]
puts "Corner $corner: mean clock arrival at the flops [format %.1f [mean_clock_arrival core_clk]] ps"

# Write the views
write_timing_model -library_name pea_cluster_$corner -cell_name pea_cluster \
  $build/plan/pea_cluster_$corner.lib
correct_view $build/plan/pea_cluster_$corner.lib $ocv $max_slew
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/plan/pea_cluster.lef
}
