# Slice global route

set build $::env(SLICE_BUILD)
read_db $build/cts.odb
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc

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
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
repair_design -slew_margin 15 -max_wire_length 120
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
set start [clock seconds]

# Repair setup to 15 ps, so that the port buffers are sized here
# After routing the sizes stay, because a larger cell keeps neither the
# routed pins nor, at the die edge, its site. The worst X-net input path
# read 2.8 ps less slack in sign-off than here (slice-signoff-2), and its
# crossing of the spine is about 6 ps longer with the 2:1 clusters.
repair_timing -setup -skip_pin_swap -setup_margin 15

# Repair hold with room for extraction and for the shift mode
# After routing, extracted parasitics read up to 16 ps less hold at the fast
# corner than this estimate (slice-route-1: staging bank write data and AXI
# read data), so hold is repaired to 20 ps. The shift mode times each
# scan_in from the mean register arrival with nothing outside (minimum 0)
# into the first flop of a top chain, and the AXI chain's first flop is
# clocked about 95 ps after the mean (-68.6 ps at SS in slice-signoff-1).
# The scan inputs are freed here and get that minimum against core_clk,
# which stands in for scan_clk on the same tree.
unset_case_analysis [get_ports {scan_en scan_in*}]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
set xnet_pin_nets [get_nets [lmap port [get_ports -filter "direction == input" xnet_*] {get_full_name $port}]]
set_dont_touch $xnet_pin_nets
repair_timing -hold -hold_margin 20 -max_buffer_percent 30
unset_dont_touch $xnet_pin_nets
report_checks -path_delay min -corner slow -from [get_ports scan_in*] -digits 1 -format end
report_checks -path_delay min -corner fast -from [get_ports scan_in*] -digits 1 -format end
set_case_analysis 0 [get_ports {scan_en scan_in*}]
puts "groute: timing repair took [expr {[clock seconds] - $start}] s"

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
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/groute.odb
