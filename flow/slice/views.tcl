# Slice abstract and timing views

set build $::env(SLICE_BUILD)
set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/final.odb

# Read one corner
# With several corners loaded, every view would get the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CLUSTER_VIEW_LIB)
read_spef $build/final_slow.spef

# Read the constraints without drivers
# write_timing_model counts a port's driving cell into every arc.
set file [open constraints/slice_func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
file mkdir $views
set file [open $views/views_$corner.sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
source $views/views_$corner.sdc

# Write the views
write_timing_model -library_name pea_slice_$corner -cell_name pea_slice $views/pea_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pea_slice.lef
}
