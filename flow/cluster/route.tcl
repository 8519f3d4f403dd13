# Cluster detailed routing

set previous grt
source [file dirname [info script]]/setup.tcl

# Route to the end on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
