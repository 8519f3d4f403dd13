# Cluster abstract and timing views

set previous place
source [file dirname [info script]]/setup.tcl
source $platform/setRC.tcl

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
read_sdc $build/views_$corner.sdc

# Write the views
estimate_parasitics -placement
write_timing_model -library_name pea_cluster_$corner -cell_name pea_cluster \
  $build/pea_cluster_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/pea_cluster.lef
}
