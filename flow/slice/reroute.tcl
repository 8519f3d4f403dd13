# Reroute the nets around changed cells on a routed slice
# Used by the post-route hold stage (new delay buffers) and the final stage
# (cells that the post-route setup repair sized up). The caller has opened
# the router's incremental mode and legalized the changed cells.

# Free the wires around the changed cells
# In its first three passes the router reroutes only nets without wires and
# never moves a routed one, while each pass still visits the whole slice. A
# changed cell that lands under other nets' wires, or beside other cells'
# pins, then leaves violations that no early pass can repair (slice-route-2:
# 557 and 502 after the first two passes). So every net with a global-route
# guide on M1 to M3 within a micron of a changed cell, and every net on a
# cell within that reach, loses its wires along with the changed nets and is
# routed again on its guides. The clock nets with a non-default rule keep
# their wires.
proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

# Free the nets of pins that the router found without access point
# The router can stop on a pin of a net that the stage did not touch
# (DRT-1231), when a changed cell beside it takes its access. The stage's
# rule then runs it again (access_pins.sh), and the pins that the failed run
# named, listed in the build folder as "stage pin" (access_RULE.txt), lose the wires of every
# net on their cells too, so that the router reaches them afresh
# (provision-trial-1; 'signoff help closing' gives the same cure).
proc access_nets {stage} {
  set block [ord::get_db_block]
  set found {}
  set lines {}
  foreach list [lsort [glob -nocomplain $::env(SLICE_BUILD)/access_*.txt]] {
    set file [open $list]
    lappend lines {*}[split [string trim [read $file]] \n]
    close $file
  }
  foreach line $lines {
    # The names keep the router's backslashes, so the line is cut as a string.
    set space [string first " " $line]
    if {[string range $line 0 [expr {$space - 1}]] ne $stage} continue
    set name [string trim [string range $line [expr {$space + 1}] end]]
    set cut [string last / $name]
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { error "$stage: no instance for the listed pin $name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
        lappend found [$net getName]
      }
    }
    puts "$stage: pin $name had no access point in an earlier run; its cell's nets are freed"
  }
  return $found
}

proc free_wires {stage insts nets} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set freed [lsort -unique $nets]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![overlaps $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
        lappend freed [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} continue
      set box [$guide getBox]
      if {[overlaps $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend freed [$net getName]
        break
      }
    }
  }
  foreach name [access_nets $stage] { lappend freed $name }
  set freed [lsort -unique $freed]
  set destroyed 0
  foreach name $freed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$stage: wires of $destroyed nets removed, [llength [lsort -unique $nets]] of them changed"
}

# Route the freed nets again
# Read back from the database, the clock nets' pin-access wires lose the
# router's mark that exempts them from their rule's double spacing, and the
# router then reports them against the rails (423 of 527 violations after
# the second pass on a copy of slice-route-2, on M1 and M2). No early pass
# moves a routed net, so the rules are taken off the nets while the router
# runs, and put back after it.
proc reroute {stage build} {
  set block [ord::get_db_block]
  global_route -end_incremental
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  puts "$stage: rules of [expr {[llength $rules] / 2}] clock nets off while routing"
  set start [clock seconds]
  detailed_route -output_drc $build/${stage}_drc.rpt -drc_report_iter_step 1 -verbose 1
  puts "$stage: detailed route took [expr {[clock seconds] - $start}] s"
  foreach {net rule} $rules { $net setNonDefaultRule $rule }
  check_antennas -report_file $build/${stage}_antennas.rpt
}

# Legalize the given cells alone
proc legalize_only {insts} {
  set keep [dict create]
  foreach inst $insts { dict set keep [$inst getName] 1 }
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $keep [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
