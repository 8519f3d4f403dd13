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

# Measure the inside OCV, the outputs' earliest path and the checks' slews
# The view is written with an ideal edge at every input, the reference for
# the checks' tables over the input transition. This comes before the SDC, whose input delays have reference pins that
# OpenSTA can't replace. The resets have no hold, as in the SDC. Their setup
# is measured like any input's, because the view writes it as a plain check
# at the clock pin and drops the SDC's set_max_delay, which ignores the
# clock latency.
source [file dirname [info script]]/../cluster/view_ocv.tcl
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
set core_inputs [get_ports -filter "direction == input" {core_rst_n instr_* rtr_* stg_* xnet_*}]
set axi_inputs [get_ports -filter "direction == input" {axi_rst_n s_axi_*}]
set core_outputs [get_ports -filter "direction == output" {ortree_* rtr_* stg_* xnet_* scan_out*}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set ocv [measure_port_ocv [list core_clk $core_inputs axi_clk $axi_inputs] \
  [list core_clk $core_outputs axi_clk $axi_outputs] fakeram_256x128 $view_slews 0]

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

# Correct the checks and the clock-to-output
# The arcs get no derate, as the cluster's get none. The chip derates them as
# cell delays, the way the slice derates the cluster's, and since no output
# path passes a staging bank that gives each its full 5%. Checks take no
# derate, so they carry the inside OCV.
correct_view $views/pea_slice_$corner.lib $ocv "" [expr {$corner ne "slow"}]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pea_slice.lef
}
