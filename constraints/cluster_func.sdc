# Cluster partition, functional mode

# Create the clock
# clk is core_clk after the cluster's root gate in the spine.
create_clock -name core_clk -period 1176 -waveform {0 588} [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls
# The slice holds scan_en low outside test, so every scan flip-flop takes its
# functional input and every leaf clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Every scan flip-flop ignores its serial input while scan_en is low, so
# holding scan_in hides no functional path. The shift mode times scan_in.
set_case_analysis 0 [get_ports scan_in*]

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
set core [at_mean_arrival core_clk]

# Budget the spine interfaces
# Each of these pins faces a top register in the spine right at the cluster's
# south edge. The spine keeps 353 ps of the cycle (30%) each way. scan_out is
# read only in shift, but it leaves beside the others and keeps their budget.
set spine_inputs [get_ports -filter "direction == input" {rst_n instr_* row_* up_* dn_*}]
set spine_outputs [get_ports -filter "direction == output" {row_* up_* dn_* or_* scan_out*}]
set_input_delay {*}$core -max 353 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 353 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# Budget the X-net on all four edges
# The slice keeps 405 ps inside for its X-net outputs and 345 ps on the row
# words next to the spine (slice rows 2 and 3). Its ring takes 70 ps of that
# (port buffers and reordering tracks 40 ps, port register skew 30 ps), so a
# cluster output keeps 335 ps inside (806 ps outside), and the west word of
# local row 2, which is slice row 2 or 3 wherever the cluster sits, 275 ps
# (866 ps outside). Inputs keep 365 ps inside (776 ps outside), which leaves
# the slice 100 ps of its 465 ps from its port to the cluster's pin. Between
# two clusters a path uses 335 + 365 ps and leaves 441 ps for the channel.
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
set_input_delay {*}$core -max 776 $xnet_inputs
set_input_delay {*}$core -min 0 $xnet_inputs
set_output_delay {*}$core -max 806 [get_ports $other_xnet_outputs]
set_output_delay {*}$core -max 866 [get_ports $row2_west_outputs]
set_output_delay {*}$core -min 0 $xnet_outputs
