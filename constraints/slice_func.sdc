# Slice top, functional mode

# Create the clocks
# axi_clk is core_clk divided by two at the chip and rises with a core_clk
# edge, so both are created from time zero.
create_clock -name core_clk -period 1176 -waveform {0 588} [get_ports core_clk]
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration notes allow 20 ps of phase error between core_clk and
# axi_clk at the slice pins. Add it to the uncertainty of paths between them.
set_clock_uncertainty -setup 55 -from core_clk -to axi_clk
set_clock_uncertainty -setup 55 -from axi_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to axi_clk
set_clock_uncertainty -hold 28 -from axi_clk -to core_clk

# Select the functional clocks
# The chip holds scan_mode and scan_en low outside test. The two clock
# multiplexers then pass core_clk and axi_clk, and every clock gate follows
# its own enable.
set_case_analysis 0 [get_ports scan_mode]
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

# The staging banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Budget the west edge
set_input_delay {*}$core -max 640 [get_ports instr_*]
set_input_delay {*}$core -min 0 [get_ports instr_*]
set_output_delay {*}$core -max 590 [get_ports ortree_*]
set_output_delay {*}$core -min 0 [get_ports ortree_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1180 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1180 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Budget the east edge
set router_inputs [get_ports -filter "direction == input" rtr_*]
set router_outputs [get_ports -filter "direction == output" rtr_*]
set_input_delay {*}$core -max 590 $router_inputs
set_input_delay {*}$core -min 0 $router_inputs
set_output_delay {*}$core -max 590 $router_outputs
set_output_delay {*}$core -min 0 $router_outputs
set staging_inputs [get_ports -filter "direction == input" stg_*]
set staging_outputs [get_ports -filter "direction == output" stg_*]
set_input_delay {*}$core -max 530 $staging_inputs
set_input_delay {*}$core -min 0 $staging_inputs
set_output_delay {*}$core -max 530 $staging_outputs
set_output_delay {*}$core -min 0 $staging_outputs

# Budget the X-net on all four edges
# Two abutted slices share one cycle across their common edge, and each link
# runs from one slice's output to the other's input. The two slices keep 870
# ps inside together and leave 271 ps for the abutment wire, skew and the OCV
# of the two clock trees. An output leaves a cluster next to its pin, while
# an input feeds the cluster beside it and the diagonal of the cluster beyond
# it, so inputs keep 465 ps inside (676 ps outside) and outputs 405 ps (736
# ps outside). The row words next to the spine (slice rows 2 and 3) feed
# diagonals across the spine, about 60 ps more of wire and repeater, so their
# inputs keep 525 ps (616 ps outside) and their outputs 345 ps (796 ps).
set spine_inputs {}
set spine_outputs {}
for {set bit 32} {$bit < 64} {incr bit} {
  lappend spine_inputs "xnet_w_in\[$bit\]" "xnet_e_in\[$bit\]"
  lappend spine_outputs "xnet_w_out\[$bit\]" "xnet_e_out\[$bit\]"
}
set other_inputs {}
foreach port [get_ports -filter "direction == input" xnet_*] {
  if {[get_full_name $port] ni $spine_inputs} { lappend other_inputs [get_full_name $port] }
}
set other_outputs {}
foreach port [get_ports -filter "direction == output" xnet_*] {
  if {[get_full_name $port] ni $spine_outputs} { lappend other_outputs [get_full_name $port] }
}
set_input_delay {*}$core -max 676 [get_ports $other_inputs]
set_input_delay {*}$core -max 616 [get_ports $spine_inputs]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" xnet_*]
set_output_delay {*}$core -max 736 [get_ports $other_outputs]
set_output_delay {*}$core -max 796 [get_ports $spine_outputs]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" xnet_*]

# Bound the resets
# core_rst_n and axi_rst_n are asynchronous and each reaches only its own
# synchronizer. Bound them to one core_clk period and drop hold, because the
# release may be taken at either of two edges.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Time the scan outputs
# scan_out is read only in shift. Here it gets a budget of 400 ps against
# core_clk, so that it stays timed without an exception. The cluster chains
# reach it straight from a cluster's last flop, which leaves too little of
# the cycle for the OR-tree outputs' 590 ps.
set_output_delay {*}$core -max 400 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
