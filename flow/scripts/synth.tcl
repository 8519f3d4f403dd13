# Synthesis with leaf clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# Coarse synthesis, keeping modules above the size threshold
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# List registers whose reset waits for their enable
# Only a reset net counts here. Synthesis also finds constant loads that look
# like resets.
set waiting [tee -q -s result.string select -list w:*rst* w:*reset* %u w:\$* %d {%co1:+[R]} t:\$_SDFFCE_* %i]
tee -q -o $::env(REPORTS_DIR)/synth_reset_under_enable.txt select -list w:*rst* w:*reset* %u w:\$* %d {%co1:+[R]} t:\$_SDFFCE_* %i
puts "Registers whose reset waits for their enable: [llength $waiting]"

# Normalise flop polarities
dfflegalize \
  -cell {$_SDFFE_PP?P_} 01 -cell {$_SDFFCE_PP?P_} 01 -cell {$_SDFF_PP?_} 01 \
  -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 -cell {$_DLATCH_?_} 01

# Fold each reset that overrides an enable into that enable
# A clock gate driven by the plain enable would stop the reset of an idle register.
techmap -map [file dirname [info script]]/reset_enable_map.v
select -assert-none t:\$_SDFFE_*
dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 -cell {$_DLATCH_?_} 01

# Insert leaf clock gates
# Equal enables must be one net, or each flop gets its own gate.
opt_merge
opt_clean
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo $::env(SYNTH_CLOCK_GATE_TEST_PIN) \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)
tee -q -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:[lindex $::env(SYNTH_CLOCK_GATE) 0]

# Map adders, latches and flops
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
