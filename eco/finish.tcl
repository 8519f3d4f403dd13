# Slice ECO after the held routing

set build $::env(ECO_BUILD)
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $build/scratch/spliced.def
source flow/slice/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc
source $::env(ECO_PLAN)

# Repair the spacing against the held wires
# The held routing applied no corner or end-of-line spacing against the held
# nets, which were special nets there (eco-2: 158 faults). Here every net is
# ordinary, so the router's later passes repair them; its first three move no
# routed net. Clock rules are off while it runs, as in flow/slice/reroute.tcl.
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $build/scratch/spliced.guide
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  lappend rules $net [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
puts "eco: rules of [expr {[llength $rules] / 2}] clock nets off while routing"

# Free the nets around pins that an earlier run found without access point
set freed 0
if {[file exists $::env(ECO_ACCESS_PINS)]} {
  foreach {stage pin} [read [set file [open $::env(ECO_ACCESS_PINS)]]] {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { error "eco: no cell for $pin" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  close $file
}
puts "finish: wires of $freed nets removed around pins without access point"
set start [clock seconds]
detailed_route -output_drc $build/finish_drc.rpt -drc_report_iter_step 1 -verbose 1
puts "eco: repair pass took [expr {[clock seconds] - $start}] s"
foreach {net rule} $rules { $net setNonDefaultRule $rule }
check_antennas -report_file $build/finish_antennas.rpt

# Fill the rows again
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Tie every supply pin to its net
# The database is read anew from LEF and DEF, which carry no global connection
# rules, so they are stated again as the base's grid stage states them.
# Without them every cell's VDD and VSS pin was left on no net (eco-2, first
# sign-off: 1,156,770 supply pins).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the database, the DEF and the netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# Extract
set platform $::env(FLOW_HOME)/platforms/asap7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef
# Read again on the extracted parasitics: at_mean_arrival takes the port
# budgets' reference register on the session's arrivals (specification,
# Slice timing in the flow).
source constraints/slice_func.sdc

# Time the grant endpoints and the new flops
set endpoints {}
foreach pattern {u_router_stage2.g_arbiter* u_router_stage2.locked_q* u_router_stage2.g_request*
                 u_router_stage2.g_input*.u_buffer.read_q* u_router_stage2.g_input*.u_buffer.count_q*} {
  foreach inst [get_cells -quiet $pattern] {
    if {[string match SDF* [get_property $inst ref_name]]} {
      lappend endpoints [get_pins -of_objects $inst -filter "name == D"]
    }
  }
}
set setup 1e9
set hold 1e9
foreach pin $endpoints {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "eco: %d grant endpoints, worst setup %.1f ps at SS, worst hold %.1f ps" [llength $endpoints] $setup $hold]
report_checks -path_delay max -corner slow -to $endpoints -fields {slew cap fanout} -digits 1
foreach name $eco_new_registers {
  set pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
set worst_hold [sta::worst_slack -min -corner fast]
set worst_setup [sta::worst_slack -max -corner slow]
puts [format "eco: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $worst_setup $worst_hold]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/final_hold.rpt

# Record the figures
set file [open $build/eco_figures.txt w]
puts $file [format "allocator_setup_after_ps %.1f" $setup]
puts $file [format "allocator_hold_after_ps %.1f" $hold]
puts $file [format "setup_slow_after_ps %.1f" $worst_setup]
puts $file [format "hold_fast_after_ps %.1f" $worst_hold]
close $file
