# Slice top, scan shift mode

# Create the scan clock
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan controls
# scan_mode switches both clock multiplexers to scan_clk. scan_en holds every
# clock gate open and puts every scan flip-flop on its serial input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Budget the chains
# 2 ns of the 10 ns shift cycle are left outside the slice on scan_in and
# scan_out.
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Budget the functional ports
# They carry no shift data, but they still reach the clusters' pins, whose
# timing views know nothing of scan_en. Time them against scan_clk with the
# widest functional budget, so that every path stays timed without an
# exception.
set functional_inputs [get_ports -filter "direction == input" {instr_* s_axi_* rtr_* stg_* xnet_*}]
set functional_outputs [get_ports -filter "direction == output" {ortree_* s_axi_* rtr_* stg_* xnet_*}]
set_input_delay {*}$scan -max 1180 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 1180 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# Bound the resets
# core_rst_n and axi_rst_n are asynchronous and each reaches only its own
# synchronizer. Bound them as in the functional mode and drop hold, because
# the release may be taken at either of two edges.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
