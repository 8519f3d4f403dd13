# Route the changed nets around the held wires

set scratch $::env(ECO_BUILD)/scratch
read_db $scratch/held.odb

# Route only the regular nets left, and keep their guides
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose
write_guides $scratch/routed.guide
set start [clock seconds]
detailed_route -output_drc $scratch/route_drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ROUTE_PASSES)
puts "eco: held routing took [expr {[clock seconds] - $start}] s"
write_def $scratch/routed.def
