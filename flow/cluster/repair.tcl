# Cluster timing repair after the clock tree

set previous cts
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Time against the tree
# Port budgets count from the mean clock arrival, which is known only now.
read_constraints
estimate_parasitics -placement

# Repair slew, capacitance and fan-out
# scan_en and the new serial nets get their buffers here.
repair_design
detailed_placement

# Repair setup at the slow corner and hold at the fast one
# Hold keeps 10 ps in hand. The slice times the block flat, and its hold
# inside the block reads up to 6 ps worse there than here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
foreach name $corners {
  puts "Corner $name"
  report_checks -path_delay max -scenes $name -group_path_count 5 -digits 1 > $build/repair_${name}_setup.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 > $build/repair_${name}_hold.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/repair.odb
