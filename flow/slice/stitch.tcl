# Slice scan stitching

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SLICE_BUILD)
read_db $build/place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Read the slow corner
source $platform/liberty_suppressions.tcl
foreach vt {L R} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(CLUSTER_SLOW_LIB)
read_sdc constraints/slice_func.sdc
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Count the chains from the package
set file [open rtl/pea_pkg.sv]
set package [read $file]
close $file
foreach name {CLUSTERS CLUSTER_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "parameter int $name = (\\d+);" $package -> value]} { error "pea_pkg has no $name" }
  set $name $value
}
set first_chain [expr {$CLUSTERS * $CLUSTER_SCAN_CHAINS}]
set max_length 500

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Find the root branch of a clock net
# A branch is named after the root clock gate or the clock multiplexer that
# starts it. Leaf gates and buffers are passed through.
proc root_of {net} {
  while 1 {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match u_clock_control.*u_icg $name] || [string match u_clock_control.*_clk_mux.u_mux $name]} {
      return $name
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], which no branch explains"
    }
  }
}

# Tell whether a flop is a reset synchronizer's first stage
# Its D comes from an asynchronous reset port, at most through buffers.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_rst_n axi_rst_n}} { return 1 }
    }
    set iterm [driver_of $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} { return 0 }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  return 0
}

# Sort the flops by branch
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set branch [root_of [[$inst findITerm CLK] getNet]]
  dict lappend flops $branch $inst
}
dict for {branch members} $flops {
  puts "stitch: branch $branch has [llength $members] flops"
}

# Order each branch by location
# The flops run through vertical strips, up one strip and down the next.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set strip [ord::microns_to_dbu 8.0]
set ranked {}
dict for {branch members} $flops {
  set sum 0
  set keyed {}
  foreach inst $members {
    lassign [center $inst] x y
    set sum [expr {$sum + $x}]
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
  lappend ranked [list [expr {double($sum) / [llength $members]}] $branch $ordered]
}

# Gather the branches of each clock multiplexer
# core_clk and axi_clk each have their own multiplexer. A chain keeps to one
# of them, so that its lockup latches see one clock in every mode. Branches
# follow one another from west to east by their mean position.
set domains {}
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry mean branch ordered
  set domain $branch
  if {![string match *_clk_mux.u_mux $branch]} {
    set domain [root_of [[[$block findInst $branch] findITerm CLK] getNet]]
  }
  foreach inst $ordered { dict lappend domains $domain [list $branch $inst] }
}

# Share the chains among the multiplexers by their flops
set total 0
dict for {domain sequence} $domains { incr total [llength $sequence] }
set shares {}
set given 0
dict for {domain sequence} $domains {
  set share [expr {max(1, int(round(double($TOP_SCAN_CHAINS) * [llength $sequence] / $total)))}]
  dict set shares $domain $share
  incr given $share
}
set largest [lindex [lsort -integer -stride 2 -index 1 -decreasing [dict map {domain sequence} $domains { llength $sequence }]] 0]
dict incr shares $largest [expr {$TOP_SCAN_CHAINS - $given}]

# Cut each sequence into chains of equal length
# A chain never ends on a synchronizer's first stage, whose output must feed
# its second stage alone. The cut then moves one flop on.
set chains {}
dict for {domain sequence} $domains {
  set count [dict get $shares $domain]
  set length [llength $sequence]
  set per_chain [expr {($length + $count - 1) / $count}]
  if {$per_chain > $max_length} { error "$length flops of $domain need chains of $per_chain, over $max_length" }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {$chain == $count - 1 ? $length - 1 : min($start + $per_chain - 1, $length - 1)}]
    while {[is_first_stage [lindex $sequence $end 1]]} {
      if {$end == $length - 1} {
        set sequence [lreplace $sequence $end-1 $end [lindex $sequence $end] [lindex $sequence $end-1]]
      } else {
        incr end
      }
    }
    lappend chains [lrange $sequence $start $end]
    set start [expr {$end + 1}]
  }
}

# Find the net that a port's buffer drives, and the buffer that drives an output
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} { return [[$inst findITerm Y] getNet] }
  }
  error "input $port has no buffer"
}

proc output_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterm [driver_of $net]
  if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} { error "output $port has no buffer" }
  return [$iterm getInst]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in to its scan_out
# A lockup latch follows the last flop of a branch. It is clocked by that
# branch and open while its clock is low, so the next branch's flop takes
# the bit on its next rising edge whatever the skew between the two.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-7s %-10s %-8s %s" chain length inversions lockups branches]
set lockups {}
for {set chain 0} {$chain < $TOP_SCAN_CHAINS} {incr chain} {
  set members [lindex $chains $chain]
  set port [expr {$first_chain + $chain}]
  set previous [input_net "scan_in\[$port\]"]
  set branch ""
  set branches {}
  set count 0
  foreach entry $members {
    lassign $entry next inst
    if {$branch ne "" && $next ne $branch} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${port}_[llength $lockups]"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set net [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $net
      lassign [center $last] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend lockups $latch
      set previous $net
    }
    if {$next ne $branch} { lappend branches $next }
    set branch $next
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $previous
    set previous [output_net $inst]
    set last $inst
    incr count
  }

  # Join the last flop to the scan_out buffer in place of its tie cell
  set buffer [output_buffer "scan_out\[$port\]"]
  set input [$buffer findITerm A]
  set tie [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![$tie getBTermCount]} {
    set holder [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIE* [[$holder getMaster] getName]]} {
      odb::dbInst_destroy $holder
      odb::dbNet_destroy $tie
    }
  }
  set lockup_count [expr {[llength $branches] - 1}]
  puts $report [format "%-6d %-7d %-10d %-8d %s" $port $count $count $lockup_count [join $branches " "]]
  puts "stitch: chain $port has $count flops and $lockup_count lockup latches"
}
close $report

# Legalize the lockup latches and buffer the new serial nets
# Case analysis holds the scan inputs in func, and repair skips constant
# nets, so it is lifted for this repair.
unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
detailed_placement
check_placement -verbose

# Report and write
puts "stitch: [llength $lockups] lockup latches in all"
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_connect
write_db $build/stitch.odb
