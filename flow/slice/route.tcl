# Slice detailed route

set build $::env(SLICE_BUILD)
read_db $build/groute.odb

# Route on the global route's guides
# Pins of the clusters and banks are reached from M2 up, and nothing is
# routed above M7, where the chip's straps run.
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 10 -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
