# Slice scan flop swap

set build $::env(SLICE_BUILD)
read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop for its scan twin
# SDFH has only QN, so DFFHQN maps onto it pin for pin and the chains
# invert. Until the chains are stitched by location, each serial input takes
# its own flop's QN, which puts on every QN the one serial load that a chain
# will.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} continue
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets QN] }
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"

# Check that no flop is left without scan
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {![regexp {^(SDF|ICG)} [$master getName]]} {
    error "[$inst getName] ([$master getName]) is a flop without scan"
  }
}

# Open every clock gate in shift
# Synthesis tied the test enable of each leaf gate low. The root gates of
# the RTL already take scan_en.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $iterm disconnect
    lappend ties $net
  }
  $iterm connect $scan_enable
  incr gates
}
puts "scan: connected the test enable of $gates leaf clock gates to scan_en"

# Remove tie cells left without a load
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] > 1 || [$net getBTermCount]} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

global_connect
write_db $build/scan.odb
