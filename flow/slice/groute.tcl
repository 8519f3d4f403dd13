# Slice global route

set build $::env(SLICE_BUILD)
read_db $build/cts.odb
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/estimate.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl

# Route signals and clocks on M2 to M7
# The clusters own M1 to M6 inside their outlines, so the slice crosses them
# on M7 alone. The tree's trunks take M4 and up, clear of the pin-dense M2
# and M3 between the cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $build/groute_congestion.rpt -verbose
puts "groute: global route took [expr {[clock seconds] - $start}] s"

# Check antennas
# The ASAP7 technology LEF states no antenna rules, so this finds nothing
# and there is no diode to repair with.
check_antennas

# Repair with global route parasitics
# The router's incremental mode failed in timing repair here (GRT-0228, an
# edge usage of 65535), so the repair works on the first routes and the
# nets are routed again after legalization. Case analysis holds the scan
# inputs in func, and repair skips constant nets, so it is lifted for the
# slew repair. With the default wire length the repair leaves the
# instruction nets that run to all four clusters over their slew limit, so
# wires are split at 120 um.
# The constraints are read again after each new estimate, since
# at_mean_arrival takes the reference register of the port budgets on the
# arrivals that the session has when they are read (specification, Slice
# timing in the flow).
estimate_parasitics -global_routing
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -slew_margin 15 -max_wire_length 120
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
set start [clock seconds]

# Repair setup to 15 ps, so that the port buffers are sized here
# After routing a resize costs a legalization and a reroute around the cell
# (final stage), so sizing is done here where it is free. The worst X-net input path
# read 2.8 ps less slack in sign-off than here (slice-signoff-2), and its
# crossing of the spine is about 6 ps longer with the 2:1 clusters.
repair_timing -setup -skip_pin_swap -setup_margin 15

# Repair hold on the calibrated estimate
# With the platform's wire figures this estimate read up to 40.7 ps more
# hold at FF than extraction after routing, most of it on the clock trees
# (slice-route-2, worst 50 endpoints). With figures fitted to extraction,
# the clock nets' apart, it reads at most 10.2 ps more, so hold is repaired
# to 11 ps. The same figures read setup on the X-net buses up to 36 ps
# better than extraction, since those nets couple more than the average
# net, so no hold buffer may leave a path with less setup slack than that.
# No hold buffer goes on an X-net input's pin net, whose budget the
# cluster's view states at the pin. The scan inputs and the chains are
# repaired in shift against scan_clk afterwards (shift_hold.tcl).
estimate_slice_parasitics $build
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
set xnet_pin_nets [get_nets [lmap port [get_ports -filter "direction == input" xnet_*] {get_full_name $port}]]
set_dont_touch $xnet_pin_nets
repair_timing -hold -hold_margin 11 -setup_margin 36 -max_buffer_percent 30
unset_dont_touch $xnet_pin_nets

# Go back to the platform's figures for slew and setup
source $platform/setRC.tcl
estimate_parasitics -global_routing
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
puts "groute: timing repair took [expr {[clock seconds] - $start}] s"

# Free the X-net branch repeaters
# They were kept from removal since placement (place.tcl). The slew repair
# skips their nets while they are kept, and in slice-signoff-6 nine cluster
# X-net pins behind them had 41 to 53 ps of slew at SS against the view's
# 40 ps. The setup repair that follows removes no buffer.
set repeaters [get_cells -quiet xnet_*_repeater*]
puts "groute: [llength $repeaters] X-net branch repeaters freed"
if {[llength $repeaters]} { unset_dont_touch $repeaters }

# Repair slew once more after the hold buffers
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]

# Repair setup again without removing buffers
# The slew repair splits long wires with small buffers, which took the
# spine-crossing X-net branches from -12 to -26 ps. Buffer removal is left
# out, because it would take the hold buffers back.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 15

# Legalize what the repair added and route again
detailed_placement
check_placement -verbose
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $build/groute_congestion_final.rpt -verbose
puts "groute: second global route took [expr {[clock seconds] - $start}] s"

# Report
estimate_parasitics -global_routing
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# List the setup slack under 200 ps for the shift repair
set file [open $build/shift_setup.txt w]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
  puts $file [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $file

# Report hold on the calibrated estimate
estimate_slice_parasitics $build
source constraints/slice_func.sdc
source [file dirname [info script]]/provision.tcl
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/groute_hold.rpt

global_connect
write_db $build/groute.odb

# Repair hold in shift in a session of its own
# A session reads one mode's constraints, and the shift mode needs the views
# of shift_corners.tcl. shift_hold.tcl reads this database and writes it
# back with delay buffers ahead of the serial inputs.
exec -ignorestderr openroad -no_init -threads 4 -exit -log $build/shift_hold.log \
  [file dirname [info script]]/shift_hold.tcl >@ stdout 2>@ stderr
