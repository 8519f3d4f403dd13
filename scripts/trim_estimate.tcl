# Cluster branch offsets of a routed slice on three kinds of parasitics
#
# Prints each cluster's register arrival against the top's mean, at SS and
# FF, as the tree stage measures it (flow/slice/cts.tcl, cluster_skew), on
# the placement estimate and on a global route with the slice's calibrated
# figures (MODE=estimate), or on the extracted SPEF of each corner
# (MODE=extracted), where it also swaps the delay buffer nearest each
# cluster's pin buffer from LVT to RVT in turn. Run trim-estimate-1 compared them on slice-route-11:
#
#   cd <checkout>
#   export SLICE_BUILD=build/slice CLUSTER_SLOW_LIB=build/cluster/pea_cluster_slow.lib \
#     CLUSTER_FAST_LIB=build/cluster/pea_cluster_fast.lib TRIM_DB=build/slice/final.odb
#   MODE=extracted openroad -exit scripts/trim_estimate.tcl
#   MODE=estimate TRIM_OUT=/tmp/trim openroad -threads 4 -exit scripts/trim_estimate.tcl
#
# The estimate writes its SPEF files into TRIM_OUT.

foreach name {MODE TRIM_DB CLUSTER_SLOW_LIB CLUSTER_FAST_LIB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $::env(TRIM_DB)
source flow/slice/corners.tcl
source flow/slice/estimate.tcl
set ::clock_tree_built 1
read_sdc constraints/slice_func.sdc

proc insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set sum 0.0
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $side]
    if {![regexp $pattern $text -> value]} { error "$file has no $side clock tree path" }
    set sum [expr {$sum + $value}]
  }
  expr {$sum / 2}
}

proc report_offsets {label} {
  source constraints/slice_func.sdc
  foreach corner {slow fast} {
    set insertion [insertion $::env(CLUSTER_[string toupper $corner]_LIB)]
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] $corner]]
    set line [format "trim-estimate: %s %-4s mean %6.1f ps, clusters" $label $corner $mean]
    foreach pin [get_pins -hierarchical g_cluster*/clk] {
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
      append line [format " %+6.1f" [expr {$arrival + $insertion - $mean}]]
    }
    puts $line
  }
}

if {$::env(MODE) eq "extracted"} {
  read_spef -corner slow $::env(SLICE_BUILD)/final_slow.spef
  read_spef -corner fast $::env(SLICE_BUILD)/final_fast.spef
  report_offsets extracted
  # What one RVT BUFx4 in place of an LVT one moves: the delay buffer
  # nearest each cluster's pin buffer, one cluster at a time
  foreach index {0 1 2 3} {
    set cell [get_cells -quiet cluster_${index}_clock_delay_0*]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "BUFx4_ASAP7_75t_L"} {
      puts "trim-estimate: cluster $index has no single LVT BUFx4 nearest its pin buffer"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
    report_offsets "[get_full_name $cell] RVT"
    replace_cell $cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
  }
} elseif {$::env(MODE) eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  report_offsets placement
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  global_route -congestion_iterations 30 -allow_congestion
  file mkdir $::env(TRIM_OUT)
  estimate_slice_parasitics $::env(TRIM_OUT)
  report_offsets groute
} else {
  error "MODE is neither extracted nor estimate"
}
