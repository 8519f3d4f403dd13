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
# At the slice edge an X-net path has 470 ps inside the slice. The top's ring
# takes 70 ps of it (port buffers and reordering tracks 40 ps, port register
# skew 30 ps), so the outside is the slice's 706 ps plus 70 ps. Paths between
# clusters then have 411 ps left for the channel.
set xnet_inputs [get_ports -filter "direction == input" xnet_*]
set xnet_outputs [get_ports -filter "direction == output" xnet_*]
set_input_delay {*}$core -max 776 $xnet_inputs
set_input_delay {*}$core -min 0 $xnet_inputs
set_output_delay {*}$core -max 776 $xnet_outputs
set_output_delay {*}$core -min 0 $xnet_outputs
