# Cluster floorplan

set previous synth
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core
# The partition is about 2:1. An element row is 182 placement rows
# (49.14 um), an upright SRAM of 42 um centred with 3.5 um of rows above and
# below it, and the width takes the first synthesis of six elements at 46%
# utilisation: 3,146 um2 of cells, 209 um2 more once every flop is a scan
# flop, about 70 um2 of taps and 2,064 um2 of SRAM in a 79.92 um core.
set row_height 0.27
set rows_per_element_row 182
set element_row [expr {$rows_per_element_row * $row_height}]
set element_rows [expr {[llength [memories]] / 2}]
set core_width 79.92
set core_height [expr {$element_rows * $element_row}]
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set center [expr {round(($left + $right) / 2 / 0.054) * 0.054}]

# Find the M4 track grid under the SRAM pins
# Every pin of fakeram7_256x32 is a 24 nm square on M4 at the macro's edge,
# which the router reaches only along the pin's own M4 track. Each SRAM is
# therefore moved down onto the track grid, by less than one pitch.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_origin}]
set pin_box [lindex [[lindex [[[[lindex [memories] 0] getMaster] findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Place the private memories
# The two SRAMs of an element row stand back to back on the centre line. The
# pins of fakeram7_256x32 are on its west edge, so the west SRAM stays R0 and
# the east one is mirrored (MY), and each faces its own element's logic.
set memory_height [expr {[[[lindex [memories] 0] getMaster] getHeight] / double($dbu)}]
set memory_offset [expr {floor(($element_row - $memory_height) / 2 / $row_height) * $row_height}]
foreach memory [memories] {
  if {![regexp {element\\?\[(\d+)\\?\]} [$memory getName] -> index]} {
    error "[$memory getName] belongs to no element"
  }
  set row [expr {$index / 2}]
  set width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
  set y [expr {$top - ($row + 1) * $element_row + $memory_offset}]
  if {$index % 2 == 0} {
    $memory setOrient R0
    set x [expr {$center - $width}]
  } else {
    $memory setOrient MY
    set x $center
  }
  set y_dbu [expr {round($y * $dbu)}]
  set y_dbu [expr {$y_dbu - ($y_dbu + $pin_offset - $track_origin) % $track_pitch}]
  $memory setLocation [expr {round($x * $dbu)}] $y_dbu
  $memory setPlacementStatus FIRM
  puts "Placed [$memory getName] at $x [expr {$y_dbu / double($dbu)}] [$memory getOrient]"
}

# Check the orientations
# FinFET gates all run one way, so a macro may be mirrored but never turned
# by 90 degrees.
foreach memory [memories] {
  if {[$memory getOrient] ni {R0 MX MY R180}} {
    error "[$memory getName] is placed [$memory getOrient]"
  }
}

# Cut rows for the halos and insert taps
# 1.5 um on the pin side leaves room to reach the SRAM pins on M4, and 1 um
# above and below fills the gap between stacked SRAMs.
set halo_x 1.5
set halo_y 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Pin geometry
# The placer's notes on snapping each pin to a track are left out of the log.
suppress_message PPL 70
set memory_width [expr {[[[lindex [memories] 0] getMaster] getWidth] / double($dbu)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_depth 0.2
set layer_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032}

proc place_on_edge {name layer edge position} {
  global pin_depth layer_width die_right die_top
  set width [dict get $layer_width $layer]
  set size [list $width $pin_depth]
  switch $edge {
    south { set location [list $position 0] }
    north { set location [list $position $die_top] }
    west { set location [list 0 $position] }
    east { set location [list $die_right $position] }
  }
  if {$edge in {west east}} {
    set size [lreverse $size]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Find the middle of the strap gap nearest to a position
proc strap_gap {layer position} {
  global strap strap_pitch left bottom
  set origin [expr {$layer eq "M5" ? $left : $bottom}]
  set band [expr {2 * [dict get $strap($layer) width] + [dict get $strap($layer) spacing]}]
  set first [expr {$origin + [dict get $strap($layer) offset] + $band + ($strap_pitch - $band) / 2}]
  return [expr {$first + round(($position - $first) / $strap_pitch) * $strap_pitch}]
}

# Place one X-net word, output and input at the same positions
# The outputs sit between the straps of their layer. A mirrored copy then puts
# the matching input at the place of each output. The two layers' tracks come
# within 3 nm (M3, M5) or 4 nm (M4, M6) of each other every 0.144 um or
# 0.192 um, so every bit starts on such a place.
set out_layer {north M5 south M5 west M4 east M4}
set in_layer {north M3 south M3 west M6 east M6}
set bit_grid {north {0.012 0.144 2} south {0.012 0.144 2} west {0.016 0.192 1} east {0.016 0.192 1}}

proc place_word {out in base edge middle} {
  global out_layer in_layer bit_grid
  lassign [dict get $bit_grid $edge] origin grid steps
  set pitch [expr {$grid * $steps}]
  set layer [dict get $out_layer $edge]
  set gap [strap_gap [expr {$layer eq "M4" ? "M6" : "M5"}] $middle]
  set first [expr {$origin + round(($gap - 7.5 * $pitch - $origin) / $grid) * $grid}]
  for {set bit 0} {$bit < 16} {incr bit} {
    set position [expr {$first + $bit * $pitch}]
    place_on_edge "$out\[[expr {$base + $bit}]\]" [dict get $out_layer $edge] $edge $position
    place_on_edge "$in\[[expr {$base + $bit}]\]" [dict get $in_layer $edge] $edge $position
  }
  return [list [expr {$first - $pitch / 2}] [expr {$first + 15.5 * $pitch}]]
}

# Place X-net pins at their rows and columns
# North and south words sit on the inner side of their column, next to the
# SRAMs, so the diagonal neighbours in the other column are reached by short
# wires too.
set memory_west [expr {$center - $memory_width - $halo_x}]
set memory_east [expr {$center + $memory_width + $halo_x}]
foreach edge {north south} {
  set initial [string index $edge 0]
  set column0($edge) [place_word xnet_${initial}_out xnet_${initial}_in 0 $edge [expr {$memory_west - 5}]]
  set column1($edge) [place_word xnet_${initial}_out xnet_${initial}_in 16 $edge [expr {$memory_east + 5}]]
  if {[lindex $column0($edge) 1] > $memory_west || [lindex $column1($edge) 0] < $memory_east} {
    error "$edge X-net words reach into the SRAM halos"
  }
}
for {set row 0} {$row < $element_rows} {incr row} {
  set middle [expr {$top - ($row + 0.5) * $element_row}]
  place_word xnet_w_out xnet_w_in [expr {16 * $row}] west $middle
  place_word xnet_e_out xnet_e_in [expr {16 * $row}] east $middle
}

# Place corner pins at the ends of the west and east edges
# The south edge of a 2:1 partition is too short for the corner words and the
# 230 unit pins together, so each corner word sits at its corner on the side
# edge, where the row words leave the ends free.
set south_end [expr {$bottom + 4}]
set north_end [expr {$top - 4}]
place_word xnet_nw_out xnet_nw_in 0 west $north_end
place_word xnet_sw_out xnet_sw_in 0 west $south_end
place_word xnet_ne_out xnet_ne_in 0 east $north_end
place_word xnet_se_out xnet_se_in 0 east $south_end

# Place the other pins on the south edge, grouped by unit
# Groups run from the slice's outer edge toward its centre: test, instruction
# and clock west of the SRAMs, then row bus, OR level and router east of them,
# each run between the core's corner and a column word. Everything is on M3,
# clear of the M5 straps.
set unit_pitch 0.144
set unit_gap 0.5

proc place_units {groups start limit} {
  global unit_pitch unit_gap
  set position $start
  foreach group $groups {
    set names {}
    foreach pattern $group {
      lappend names {*}[ports $pattern]
    }
    foreach name $names {
      place_on_edge $name M3 south $position
      set position [expr {$position + $unit_pitch}]
    }
    set position [expr {$position + $unit_gap}]
  }
  if {$position - $unit_gap > $limit} {
    error "south pins [join $groups] run to $position, past $limit"
  }
  puts [format "floorplan: south pins %s from %.3f to %.3f um, limit %.3f um" [join $groups] $start \
    [expr {$position - $unit_gap}] $limit]
}

place_units {{scan_en scan_in* scan_out*} {rst_n instr_valid instr_row_op* instr_row_addr* instr_data*} clk} \
  [expr {$left + 1.0}] [lindex $column0(south) 0]
place_units {{row_wr_* row_rd_*} or_* {up_* dn_*}} \
  [expr {[lindex $column1(south) 1] + $unit_gap}] [expr {$right - 1.0}]

# Check every pin is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "[$bterm getName] has no pin"
  }
}

set die [$block getDieArea]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f:1" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {double([$die dy]) / [$die dx]}]]
write_db $build/floorplan.odb
