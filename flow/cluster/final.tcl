# Cluster fill and final views

set previous route
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl
set block [ord::get_db_block]

# Make the threshold-voltage swaps of the repairs after routing
# The router's incremental mode is opened first, because every swap is
# reported to it.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
foreach list {swaps.txt holdswaps.txt} {
  set file [open $build/$list]
  foreach {name master} [read $file] {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  close $file
}

# Fill the rows
# Plain fillers carry only the rails. Decaps are left out, because placed
# after routing they can break spacing to the wires. Each threshold voltage
# has its own fillers, which the placer matches to the neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database, DEF and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# Record the chains as routed
write_chains $build/scan_chains.txt

# Time the routed block in the functional mode
# The kit has one set of extraction rules, so every corner reads this SPEF.
# With both corners loaded, port budgets count from a register a few ps off
# sign-off's, which times each corner alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach name $corners {
  read_spef -corner $name $build/final.spef
}
set ::clock_tree_built 1
source constraints/cluster_func.sdc
foreach name $corners {
  puts "Corner $name: mean clock arrival at the flops [format %.1f [mean_clock_arrival core_clk $name]] ps"
  report_clock_skew -setup -scenes $name
  report_checks -path_delay max -scenes $name -group_path_count 10 -digits 1 > $build/final_${name}_setup.rpt
  report_checks -path_delay min -scenes $name -group_path_count 10 -digits 1 > $build/final_${name}_hold.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save a picture of the routed block, without the supply grid
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/route.png
