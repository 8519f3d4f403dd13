# Cluster placement

set previous scan
source [file dirname [info script]]/setup.tcl
read_sdc constraints/cluster_func.sdc
source $platform/setRC.tcl

# Place globally
# Cells cover about 38% of the rows beside the SRAMs, and 51% with one site of
# padding on each side. A density of 0.55 spreads them evenly without
# stretching the element paths.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Buffer the ports and repair slew, capacitance and fan-out
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalise
detailed_placement

# Repair setup with placement parasitics
# Aim 15 ps past zero, so that the repair keeps working on paths that only
# just fail.
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -repair_tns 100
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/place_hold.rpt
report_worst_slack -max
report_tns
report_design_area

write_db $build/place.odb

# Save a picture without the supply grid
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/place.png
