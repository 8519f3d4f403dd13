# Slice power grid

set build $::env(SLICE_BUILD)
read_db $build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of the top-level rows
# The M7 straps are the slice's supply pins, where the chip's M8 straps drop
# onto them.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 straps stand 2 um inside the west edge and 3.9 um inside the
# east edge, clear of the edge pins but within the ring beside the clusters,
# whose rails they feed.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Feed each cluster column along its center line
# A cluster's memories, two thirds of its power, stand back to back on its
# center line, and sign-off's drop analysis draws a cluster's current at its
# M6 pins along that line. The regular straps can fall a few microns beside
# it, and that run of the cluster's 0.288 um M6 pins carried most of the
# 2.2% drop of the first sign-off. A VSS and a VDD strap therefore run
# either side of each column's center line, 0.16 um apart, and the chip's
# M8 straps cross and feed them as they do the others. Where a regular
# strap already stands on the center line (the east column at 2:1, the VDD
# strap at 137.7 um), pdngen would drop a pair that overlaps it, and the
# drop rose to 2.28% there (slice-ir-3); that column gets only the other
# net's strap, 0.16 um beside the regular one on the center line's side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pea_cluster"} continue
  set box [$inst getBBox]
  lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centers [lsort -integer -unique $centers]
if {[llength $centers] != 2} { error "expected two cluster columns, found centers at $centers" }
set strap 0.544
set gap 0.16
set far [expr {2 * [ord::dbu_to_microns [[$block getDieArea] dx]]}]
# Left edges of the regular M7 straps within a column's reach
proc regular_straps {center} {
  set found {}
  foreach {net first} {VSS 2.7 VDD 8.1} {
    set k [expr {int(floor(($center - $first) / 10.8))}]
    foreach i [list [expr {$k - 1}] $k [expr {$k + 1}]] {
      lappend found [list $net [expr {$first + 10.8 * $i}]]
    }
  }
  return $found
}
proc clear_of {left right straps} {
  foreach strap $straps {
    lassign $strap net x
    if {$left < $x + 0.544 + 0.16 && $right > $x - 0.16} { return 0 }
  }
  return 1
}
foreach center_dbu $centers {
  set center [ord::dbu_to_microns $center_dbu]
  set straps [regular_straps [expr {$center - $core_x}]]
  set vss [expr {$center - $core_x - 0.352}]
  set vdd [expr {$vss + $strap + $gap}]
  if {[clear_of $vss [expr {$vdd + $strap}] $straps]} {
    set added [list VSS $vss VDD $vdd]
  } else {
    # The regular strap nearest the center line stands in for one of the pair
    set nearest ""
    foreach item $straps {
      lassign $item net x
      set distance [expr {abs($x + $strap / 2 - ($center - $core_x))}]
      if {$nearest eq "" || $distance < [lindex $nearest 2]} { set nearest [list $net $x $distance] }
    }
    lassign $nearest net x distance
    if {$distance > 1.0} { error "no center-line pair fits at $center um and no regular strap is on the line" }
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    if {$center - $core_x < $x + $strap / 2} {
      set left [expr {$x - $gap - $strap}]
    } else {
      set left [expr {$x + $strap + $gap}]
    }
    if {![clear_of $left [expr {$left + $strap}] [lsearch -all -inline -not -exact $straps [list $net $x]]]} {
      error "the center-line $other strap at $left um meets a regular strap"
    }
    set added [list $other $left]
  }
  foreach {net left} $added {
    add_pdn_stripe -grid slice -layer M7 -width $strap -pitch $far -offset $left -number_of_straps 1 -nets $net
    puts "pdn: center-line $net strap of the column at $center um from [format %.3f [expr {$left + $core_x}]] um"
  }
}
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# V6 cuts of pdngen's arrays stand 34 nm apart, where the rules want 45.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the clusters at their M6 pins
# The M7 straps run on over each cluster and drop onto its M6 straps. The
# top's own M5 and M6 straps stop half a micron short of a cluster, clear of
# its edge pins on those layers.
define_pdn_grid -name cluster -voltage_domains CORE -macro -cells pea_cluster \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the staging banks at their M4 pins from the M5 straps above them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}

# Build
pdngen
set block [ord::get_db_block]

# Cut the M6 straps back from the west and east edges
# Their ends ran beside the edge pins, where the first routing of the slice
# met them along with the M5 straps that stood at the edges.
set die [$block getDieArea]
set clear [ord::microns_to_dbu 1.0]
set trimmed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x - [$die xMin] >= $clear && [$die xMax] - $x >= $clear} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] in {M5 M6}} { error "strap via at the edge: [$box xMin] [$box yMin]" }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M6"} continue
      set x0 [expr {max([$box xMin], [$die xMin] + $clear)}]
      set x1 [expr {min([$box xMax], [$die xMax] - $clear)}]
      if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$x1 > $x0} { odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type $direction }
      incr trimmed
    }
  }
}
puts "pdn: $trimmed M6 strap ends cut back from the west and east edges"

# Cut the M5 straps back from the north and south edge pins
# The X-net pins of the north and south edges are on M5, 0.192 um long, and
# stand in 32-pin groups 6 um wide, so every group has an M5 strap or two
# among its tracks. Below the south clusters (above the north ones) a strap
# runs from 56 nm beyond the pins' ends to the cluster's halo. In the build
# of 34fd209 from an empty folder the router left 21 violations there after
# 13 iterations (shorts and end-of-line spacing between the straps and the
# wires that leave pins on or beside a strap's track). Each M5 strap that a
# pin on its edge comes within 0.1 um of now starts 1.5 um from that edge,
# so a wire can leave the pin straight and step aside below the strap; the
# strap's vias in the cut part, and the M3 and M4 pads of their stacks, go
# with it. The rails there keep the vias of
# the straps on either side, 5.4 um away at most.
set band [ord::microns_to_dbu 1.5]
set near [ord::microns_to_dbu 0.1]
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] == [$die yMin]} { lappend edge_pins [list south [$box xMin] [$box xMax]] }
      if {[$box yMax] == [$die yMax]} { lappend edge_pins [list north [$box xMin] [$box xMax]] }
    }
  }
}
if {[llength $edge_pins] == 0} { error "no M5 pin found on the north or south edge" }
proc pin_near {edge x0 x1} {
  global edge_pins near
  foreach pin $edge_pins {
    lassign $pin side left right
    if {$side eq $edge && $left < $x1 + $near && $right > $x0 - $near} { return 1 }
  }
  return 0
}
set cut_straps 0
set cut_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set spans {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set keep0 $y0
      set keep1 $y1
      if {$y0 < [$die yMin] + $band && [pin_near south $x0 $x1]} {
        set keep0 [expr {[$die yMin] + $band}]
        lappend spans [list $x0 $x1 $y0 $keep0]
      }
      if {$y1 > [$die yMax] - $band && [pin_near north $x0 $x1]} {
        set keep1 [expr {[$die yMax] - $band}]
        lappend spans [list $x0 $x1 $keep1 $y1]
      }
      if {$keep0 == $y0 && $keep1 == $y1} continue
      set type [$box getWireShapeType]
      set direction [$box getDirection]
      set layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      if {$keep1 > $keep0} { odb::dbSBox_create $swire $layer $x0 $keep0 $x1 $keep1 $type $direction }
      incr cut_straps
    }
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "M2"} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach span $spans {
        lassign $span x0 x1 y0 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $box
          incr cut_vias
          break
        }
      }
    }
  }
}
puts "pdn: $cut_straps M5 straps cut back 1.5 um from the north and south edge pins, $cut_vias vias and pads with them"

# Keep the supply pins on M7 alone
# pdngen made pins of every strap and rail end at the die edge too, beside
# the port pins. The slice's supply pins are its M7 straps, which the
# chip's M8 straps cross.
set dropped 0
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept { odb::dbBox_create $bpin {*}$shape }
      $bpin setPlacementStatus $status
    }
  }
}
puts "pdn: $dropped supply pin shapes off M7 dropped"

# Check
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
