# Cluster scan stitching

set previous place
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/chains.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Count the chains
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
puts "Stitching $total scan flops into $chains chains"

# Take the scan outputs off their tie cell
# The RTL ties scan_out low until stitching. Each output keeps the buffer
# that placement put at its pin.
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set driver [lindex [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] 0]
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [$inst getName], not by a port buffer"
  }
  set out_buffer($chain) [$inst findITerm A]
  lappend ties [$out_buffer($chain) getNet]
  $out_buffer($chain) disconnect
}
foreach net [lsort -unique $ties] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Stitch one chain a strip
# The flops are cut into strips of equal count from west to east. A chain
# runs north through the west half of its strip and back south through the
# east half, so it starts and ends near the scan pins on the south edge.
# Every flop is clocked from the one clk pin below the spine's root gate, so
# no chain crosses from one root gate's branch to another and no lockup latch
# is needed. The cluster has no synchroniser, because rst_n arrives
# synchronised from the spine.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # Buffer the scan input at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  $buffer setLocation [$pin xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net

  # Chain the flops from QN to SI
  foreach flop $order {
    set inst [lindex $flop 0]
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $out_buffer($chain) connect $net
}

# Legalise the new buffers
detailed_placement
check_placement -verbose

# Record the chains for the shift simulation
write_chains $build/scan_chains.txt

# Connect the new buffers' supplies
global_connect
write_db $build/stitch.odb
