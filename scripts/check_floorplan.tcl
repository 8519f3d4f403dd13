# Cluster floorplan and scan check

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/cluster/place.odb"}]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok what} {
  global failures
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Sort instances
set memories {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $inst
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"

# Hold utilisation to 46% within 3 points
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
judge [expr {abs($utilisation - 46.0) <= 3.0}] [format "utilisation %.1f%% of a %.2f x %.2f um core" \
  $utilisation [microns [$core dx]] [microns [$core dy]]]

# Check the SRAMs
# West SRAMs face west (R0) and east ones face east (MY), back to back on the
# centre line, inside the core and clear of each other.
set file [open rtl/pea_pkg.sv]
regexp {CLUSTER_ELEMENTS\s*=\s*(\d+)} [read $file] -> elements
close $file
judge [expr {[llength $memories] == $elements}] "[llength $memories] SRAMs for $elements elements"
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach memory $memories {
  set name [$memory getName]
  set box [$memory getBBox]
  regexp {element\\?\[(\d+)\\?\]} $name -> index
  set orient [$memory getOrient]
  set wanted [expr {$index % 2 == 0 ? "R0" : "MY"}]
  judge [expr {$orient eq $wanted}] "$name is $orient"
  set edge [expr {$index % 2 == 0 ? [$box xMax] : [$box xMin]}]
  judge [expr {abs($edge - $centre) <= 0.054 * $dbu}] "$name stands on the centre line"
  judge [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  judge [expr {[$memory getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  foreach other $memories {
    if {$other eq $memory} continue
    set them [$other getBBox]
    set apart [expr {[$box xMax] <= [$them xMin] || [$them xMax] <= [$box xMin] || [$box yMax] <= [$them yMin] || [$them yMax] <= [$box yMin]}]
    if {!$apart} {
      judge 0 "$name overlaps [$other getName]"
    }
  }
}

# Check the halos
# No row and no cell may come within 1 um of an SRAM.
set halo [expr {1.0 * $dbu}]
set intruders 0
foreach memory $memories {
  set box [$memory getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "no row within 1 um of an SRAM ($intruders found)"

# Check pin sides and order
# X-net words sit on their own edge with bits in order along it, and each
# output shares its position with the input of the same bit. Every other pin
# is on the south edge.
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
proc along {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[side $bterm] in {north south}} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wrong_side 0
set unpinned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    incr unpinned
    continue
  }
  set expected south
  if {[regexp {^xnet_([nsew]+)_} $name -> edge]} {
    set expected [dict get {n north s south w west e east nw west ne east sw west se east} $edge]
  }
  if {[side $bterm] ne $expected} {
    puts "      $name is on the [side $bterm] edge"
    incr wrong_side
  }
}
judge [expr {$unpinned == 0}] "every signal port has a pin ($unpinned without)"
judge [expr {$wrong_side == 0}] "every pin is on its edge ($wrong_side misplaced)"

set disorder 0
set unpaired 0
foreach edge {n s w e nw ne sw se} {
  set width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] "xnet_${edge}_out\\\[*"]]
  set last ""
  for {set bit 0} {$bit < $width} {incr bit} {
    set out [$block findBTerm "xnet_${edge}_out\[$bit\]"]
    set in [$block findBTerm "xnet_${edge}_in\[$bit\]"]
    set position [along $out]
    if {abs($position - [along $in]) > 0.005 * $dbu} {
      incr unpaired
    }
    if {$bit % 16 != 0 && $position <= $last} {
      incr disorder
    }
    set last $position
  }
}
judge [expr {$unpaired == 0}] "every X-net output shares its position with its input ($unpaired apart)"
judge [expr {$disorder == 0}] "X-net bits run in order along each edge ($disorder out of order)"

# Check south groups run in unit order
set order {scan_ {rst_n instr_} clk {row_} {or_} {up_ dn_}}
set previous -1
set group_order 1
foreach group $order {
  set first ""
  set final ""
  foreach bterm [$block getBTerms] {
    foreach prefix $group {
      if {[string match $prefix* [$bterm getName]]} {
        set position [along $bterm]
        if {$first eq "" || $position < $first} { set first $position }
        if {$final eq "" || $position > $final} { set final $position }
      }
    }
  }
  if {$first eq "" || $first < $previous} {
    puts "      group $group starts out of order"
    set group_order 0
  } else {
    set previous $final
  }
}
judge $group_order "south pins grouped by unit in order from west to east"

# Check layers
# The cluster routes on M1 to M6, so no pin or supply shape may lie above M6.
set high 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
judge [expr {$high == 0}] "no pin or supply shape above M6 ($high found)"
set top_layer [$block getMaxRoutingLayer]
if {$top_layer > 0} {
  judge [expr {$top_layer <= 6}] "signal routing ends at layer $top_layer"
}

# Check scan
# Every flop is a scan flop, and every scan flop and leaf clock gate has its
# test enable on scan_en, through buffers at most.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain 0
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^(SDF|ICG)} $name]} {
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  } elseif {![regexp {^(DHL|DLL)} $name]} {
    incr plain
  }
}
judge [expr {$plain == 0 && $scan_flops > 0}] "every flop is a scan flop ($scan_flops scan, $plain plain)"
judge [expr {$loose == 0}] "every test enable comes from scan_en ($loose elsewhere)"

# Check the chains once stitched
# Chains are stitched after placement, so a placed database has none yet.
if {[llength [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]] == 0} {
  puts "note  scan chains are not stitched in this database and are not judged"
} else {
  source flow/cluster/chains.tcl
  set file [open rtl/pea_pkg.sv]
  regexp {CLUSTER_SCAN_CHAINS\s*=\s*(\d+)} [read $file] -> wanted
  close $file
  if {[catch {trace_chains} chains]} {
    judge 0 "every chain runs from scan_in to scan_out ($chains)"
  } else {
    set lengths [lmap chain $chains {lindex $chain 1}]
    judge [expr {[llength $chains] == $wanted}] "[llength $chains] chains for $wanted scan ports"
    judge [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
    judge [expr {[tcl::mathfunc::max {*}$lengths] <= 500}] "longest chain has [tcl::mathfunc::max {*}$lengths] flops, at most 500"
    judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
      "chains are balanced ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops)"
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
