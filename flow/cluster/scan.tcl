# Cluster scan flop swap

set previous pdn
source [file dirname [info script]]/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the net on a pin of an instance
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Swap every flop for its scan twin
# SDFH has only QN, so DFFHQN maps onto it pin for pin and chains invert.
# Until the chains are stitched by location, each serial input takes its own
# flop's QN. That keeps the serial input timed and puts on each QN the one
# serial load that a chain will.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check no flop is left without scan
# Clock gates and latches are sequential cells too, but no flops.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {![regexp {^(SDF|ICG|DHL|DLL)} [$master getName]]} {
    error "[$inst getName] ([$master getName]) is a flop without scan"
  }
}

# Open the leaf clock gates in shift
# Synthesis tied each gate's test enable low. In shift every leaf gate must
# pass the clock whatever its enable, so SE follows scan_en.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    $iterm disconnect
    lappend ties $tie
  }
  $iterm connect $scan_enable
  incr gates
}
puts "Connected SE of $gates clock gates to scan_en"

# Remove tie cells left without a load
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] > 1} {
    continue
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

global_connect
write_db $build/scan.odb
