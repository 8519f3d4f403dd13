# Cluster abstract and timing views

set previous final
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/view_ocv.tcl

# Extract parasitics for this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/pea_cluster_$corner.spef

# Read the constraints without drivers
# write_timing_model counts a port's driving cell into every arc, so a top
# would read hold through the cluster about 25 ps better than it is.
set file [open constraints/cluster_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set file [open $build/views_$corner.sdc w]
puts $file $constraints
close $file
read_spef $build/pea_cluster_$corner.spef
set max_slew 40
set ocv [measure_inside_ocv $view_slews $max_slew]
set ::clock_tree_built 1
source $build/views_$corner.sdc

# Characterize the inputs at the slew limit
# The checks are then written as tables over the slews of view_slews.
set_input_transition $max_slew [get_ports -filter "direction == input" {rst_n instr_* row_* dn_* up_* xnet_*}]
puts "Corner $corner: mean clock arrival at the flops [format %.1f [mean_clock_arrival core_clk]] ps"

# Write the views
write_timing_model -library_name pea_cluster_$corner -cell_name pea_cluster \
  $build/pea_cluster_$corner.lib
correct_view $build/pea_cluster_$corner.lib $ocv $max_slew [expr {$corner ne "slow"}]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/pea_cluster.lef
}
