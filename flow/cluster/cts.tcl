# Cluster clock tree

set previous stitch
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
source constraints/cluster_func.sdc
source $platform/setRC.tcl

# Estimate clock wires on M5
# The platform takes 51 ohm/um for every clock wire. The trunk runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that feed them. They go back on the register tree
# once it is built.
foreach memory [memories] {
  [$memory findITerm clk] disconnect
}

# Build the tree from the clk pin
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Bring far leaf buffers to their registers
# The tree builder leaves the leaf buffers of some gated branches beside their
# clock gate, up to 46 um from the registers that they drive. Routed on the
# lower metals, such a leaf gave 63.9 ps of clock slew at TT where 60 ps is
# allowed, though the estimate on M5 read 41 ps at SS. A leaf buffer with a
# register or gate more than 25 um away moves to the middle of its sinks'
# bounding box; the net into it is driven by a buffer or a gate that drives
# nothing else, so the longer input wire only costs a little latency, which
# the timing repair after the tree sees.
set units [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]] &&
              ![string match CKINV* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} continue
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set far 0
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 25 * $units} {
      set far 1
    }
  }
  if {!$far} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  $buffer setLocation $x $y
  puts "Moved [$buffer getName] to ([expr {$x / double($units)}], [expr {$y / double($units)}]) um, beside its [llength $sinks] sinks"
  incr moved
}
puts "Leaf buffers moved to their sinks: $moved"

# Time the tree at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set flops 0
foreach pin [all_registers -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr flops
}
set mean [expr {$total / $flops}]
puts "Flops' mean clock arrival [format %.1f $mean] ps"

# Find the ungated nets of the register tree
# Trees behind the leaf clock gates are left out, because the SRAM clocks are
# never gated.
set tree {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend tree [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] {*}[$inst getLocation]]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      # Dummy loads that balance the tree drive nothing.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

# Hang each SRAM clock pin on the register tree
# An SRAM clocked at the flops' mean keeps the placement's balance between
# setup into its inputs and the 50 ps hold that they need. Each pin gets a
# buffer of its own beside it, so that its 25 fF load leaves the tree's
# balance alone. The buffer first takes the tree net, driven within 30 um,
# whose arrival is nearest the mean. What the buffer adds is then measured,
# and the buffer moves to the net that brings the pin nearest the mean.
# The stage after the repair does this again on the global route's
# parasitics and at both corners (sramclk.tcl).
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added {}
foreach pass {1 2} {
  set index 0
  foreach memory [memories] {
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found x y
    set extra [expr {$pass == 1 ? 0 : [dict get $added $memory]}]
    set best ""
    foreach candidate $tree {
      lassign $candidate candidate_net arrival driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      if {$best eq "" || abs($arrival + $extra - $mean) < $best} {
        set best [expr {abs($arrival + $extra - $mean)}]
        set chosen $candidate_net
        dict set source $memory $arrival
      }
    }
    if {$pass == 1} {
      set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
      set side [expr {[$memory getOrient] eq "R0" ? -2500 : 2500}]
      $buffer setLocation [expr {$x + $side}] $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block sram_clock_$index]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $pin connect $output
    } else {
      set buffer [$block findInst sram_clock_buffer_$index]
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $chosen
    incr index
  }
  estimate_parasitics -placement
  foreach memory [memories] {
    set arrival [get_property [get_pins [$memory getName]/clk] arrival_max_rise]
    dict set added $memory [expr {$arrival - [dict get $source $memory]}]
    puts "Pass $pass: [$memory getName] clocked at [format %.1f $arrival] ps"
  }
}

# Legalise the tree buffers
detailed_placement
check_placement -verbose

# Report insertion delay and skew at both corners
estimate_parasitics -placement
foreach name $corners {
  puts "Corner $name: mean clock arrival at the flops [format %.1f [mean_clock_arrival core_clk $name]] ps"
  report_clock_latency -scenes $name
  report_clock_skew -setup -scenes $name
  report_clock_skew -hold -scenes $name
}
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
