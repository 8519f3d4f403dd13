# Cluster partition, scan shift mode

# Create the scan clock
# In shift the spine's clock multiplexer passes scan_clk to clk.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls
# scan_en puts every scan flip-flop on its serial input and holds every leaf
# clock gate open.
set_case_analysis 1 [get_ports scan_en]

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The private memories have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Budget the chains
# The tester launches and samples 2,000 ps from the scan_clk edge at the slice
# pins, and the top's wires to the cluster's south edge take up to 200 ps.
set_input_delay {*}$scan -max 2200 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2200 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Budget the functional ports
# They carry no shift data, but their paths still reach scan flip-flops.
# Keep the functional budgets against scan_clk, so that every path stays
# timed without an exception.
set spine_inputs [get_ports -filter "direction == input" {rst_n instr_* row_* up_* dn_*}]
set spine_outputs [get_ports -filter "direction == output" {row_* up_* dn_* or_*}]
set_input_delay {*}$scan -max 353 $spine_inputs
set_input_delay {*}$scan -min 0 $spine_inputs
set_output_delay {*}$scan -max 353 $spine_outputs
set_output_delay {*}$scan -min 0 $spine_outputs
# X-net budgets as in the functional constraints
set xnet_inputs [get_ports -filter "direction == input" xnet_*]
set xnet_outputs [get_ports -filter "direction == output" xnet_*]
set row2_west_outputs {}
for {set bit 32} {$bit < 48} {incr bit} {
  lappend row2_west_outputs "xnet_w_out\[$bit\]"
}
set other_xnet_outputs {}
foreach port $xnet_outputs {
  if {[get_full_name $port] ni $row2_west_outputs} { lappend other_xnet_outputs [get_full_name $port] }
}
set_input_delay {*}$scan -max 776 $xnet_inputs
set_input_delay {*}$scan -min 0 $xnet_inputs
set_output_delay {*}$scan -max 806 [get_ports $other_xnet_outputs]
set_output_delay {*}$scan -max 866 [get_ports $row2_west_outputs]
set_output_delay {*}$scan -min 0 $xnet_outputs
