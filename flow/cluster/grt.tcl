# Cluster global routing

set previous sramclk
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $platform/setRC.tcl
read_constraints

# Route signals on M2 to M6 and the clock on M4 to M6
# M1 carries the cell pins and rails, and M7 belongs to the slice.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Route globally
pin_access
global_route -congestion_report_file $build/congestion.rpt -verbose

# Report the SRAM clocks on the global route's parasitics
# The stage before hung them on these parasitics (sramclk.tcl).
source [file dirname [info script]]/sram_clock.tcl
estimate_parasitics -global_routing
sram_report

# Repair with global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold keeps 15 ps in hand at the flops and 20 ps at the memories' inputs
# Extraction after routing reads up to 8.5 ps less hold slack than this
# estimate at flops repaired to near the margin, and up to 14 ps less at the
# memories' write-data inputs (specification, "Repair targets and
# margins"). A hold uncertainty on the memories' clock pins, which replaces
# the clock's 8 ps there, gives them 5 ps more for this repair.
set memory_clocks [get_pins -hierarchical */u_macro/clk]
if {[llength $memory_clocks] != [llength [memories]]} {
  error "found [llength $memory_clocks] memory clock pins for [llength [memories]] memories"
}
set_clock_uncertainty -hold 13 $memory_clocks
repair_timing -hold -hold_margin 15
unset_clock_uncertainty -hold $memory_clocks
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
check_placement -verbose

# Check antennas
# The ASAP7 technology LEF states no antenna rule, so this finds nothing
# unless the rules change.
check_antennas -report_file $build/grt_antennas.rpt

# Report both corners
estimate_parasitics -global_routing
foreach name $corners {
  report_checks -path_delay max -scenes $name -group_path_count 5 -digits 1 > $build/grt_${name}_setup.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 > $build/grt_${name}_hold.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/grt.odb
