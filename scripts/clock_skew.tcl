# Clock skew across the slice and its clusters

set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)
set platform $::env(FLOW_HOME)/platforms/asap7
puts "clock-skew: $corner corner, limit $limit ps"

# Read the corner's libraries and the cluster's view
# One corner is loaded, so every latency is that corner's own.
set process [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach threshold {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}VT_${process}_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach name {SKEW_CLUSTER_LIB SKEW_SLICE_DB SKEW_SLICE_SPEF} {
  if {![file isfile $::env($name)]} { error "$name not found: $::env($name)" }
}
read_liberty $::env(SKEW_CLUSTER_LIB)

# Read the routed slice and its parasitics
read_db $::env(SKEW_SLICE_DB)
read_spef $::env(SKEW_SLICE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)

# Count drivers with loads that the SPEF missed
# A net without parasitics would time as no wire at all. Drivers without
# loads (unread outputs, ties) have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $listing]} { error "no parasitic annotation report" }
set missing 0
foreach line [split $listing \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "clock-skew: no parasitics on $name"
    incr missing
  }
}
if {$missing} { error "$missing loaded nets have no parasitics" }

# Read the insertion delay from the view
# It is the midpoint of the view's shortest and longest rising tree paths,
# as the slice's tree builder takes it. The cluster's own mean, the average
# over its flops, lies 0.5 ps (SS) to 3.6 ps (FF) below it.
set file [open $::env(SKEW_CLUSTER_LIB)]
set view [read $file]
close $file
set insertion {}
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)} $side]
  if {![regexp $pattern $view -> value]} { error "$::env(SKEW_CLUSTER_LIB) has no $side clock tree path" }
  lappend insertion $value
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc rising_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} { return "" }
  sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]
}

set failures 0
proc judge {what offsets} {
  set ranked [lsort -real -stride 2 -index 1 $offsets]
  lassign [lrange $ranked 0 1] first low
  lassign [lrange $ranked end-1 end] last high
  set verdict [expr {max(abs($low), abs($high)) <= $::limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { incr ::failures }
  puts [format "clock-skew: %-6s %-34s %+7.1f to %+7.1f ps of the mean, spread %5.1f ps, %s" \
    $::corner $what $low $high [expr {$high - $low}] $verdict]
  puts "clock-skew: $::corner   earliest $first, latest $last"
}

# Place each cluster's registers against the top's mean
# The top's mean counts only the top's own registers, as the port budgets do.
set mean [mean_clock_arrival core_clk]
puts [format "clock-skew: %-6s core_clk mean at the top's registers %.1f ps, cluster insertion %.1f ps" \
  $corner $mean $insertion]
set offsets {}
foreach pin [get_pins -hierarchical g_cluster*/clk] {
  set arrival [rising_arrival $pin core_clk]
  if {$arrival eq ""} { error "core_clk does not reach [get_full_name $pin]" }
  set offset [expr {$arrival + $insertion - $mean}]
  puts [format "clock-skew: %-6s %-34s pin %6.1f ps, registers %+6.1f ps of the mean" \
    $corner [get_full_name $pin] $arrival $offset]
  lappend offsets [get_full_name $pin] $offset
}
if {[llength $offsets] != 8} { error "found [expr {[llength $offsets] / 2}] cluster clock pins, not 4" }
judge "cluster registers" $offsets

# Place the top's registers that face the clusters
# Each spine pin of a cluster meets a top register, and the spine budgets
# allow that register 30 ps from the top's mean, as the cluster's own
# registers are allowed from theirs.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
proc offsets_of {cells clock} {
  set mean [mean_clock_arrival $clock]
  set offsets {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $::clock_pins $name]} continue
    if {[get_property $cell ref_name] in {pea_cluster fakeram_256x128}} continue
    set arrival [rising_arrival [dict get $::clock_pins $name] $clock]
    if {$arrival ne ""} { lappend offsets $name [expr {$arrival - $mean}] }
  }
  return $offsets
}
set spine {}
foreach pattern {instr_* row_* up_* dn_* or_* rst_n} {
  lappend spine {*}[get_pins -hierarchical g_cluster*/$pattern]
}
set inputs [lmap pin $spine { if {[get_property $pin direction] ne "input"} continue; set pin }]
set outputs [lmap pin $spine { if {[get_property $pin direction] ne "output"} continue; set pin }]
set facing {}
foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 \
    -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} { lappend facing [get_cells -of_objects $pin] }
}
foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} { lappend facing [get_cells -of_objects $pin] }
}
set offsets [offsets_of [lsort -unique $facing] core_clk]
if {![llength $offsets]} { error "no top register faces a cluster's spine pins" }
judge "spine registers ([expr {[llength $offsets] / 2}])" $offsets

# Report the slice's port registers
# Sign-off judges these against its own limit, so they are shown here and
# not judged.
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {_rst_n$}]
set registers {}
foreach {direction end} {-from endpoint -to startpoint} {
  set ports [expr {$direction eq "-from" ? [get_ports $inputs] : [all_outputs]}]
  foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path $end]
    if {![$pin is_top_level_port]} { lappend registers [get_cells -of_objects $pin] }
  }
}
foreach clock {core_clk axi_clk} {
  set offsets [lsort -real -stride 2 -index 1 [offsets_of [lsort -unique $registers] $clock]]
  if {![llength $offsets]} { error "no port register of $clock found" }
  puts [format "clock-skew: %-6s %-34s %+7.1f to %+7.1f ps of the mean, reported only" $corner \
    "$clock port registers ([expr {[llength $offsets] / 2}])" [lindex $offsets 1] [lindex $offsets end]]
}

puts "clock-skew: $corner done, $failures of 2 figures over the limit"
