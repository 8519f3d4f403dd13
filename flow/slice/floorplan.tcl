# Slice floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SLICE_BUILD)

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(CLUSTER_LEF)
read_verilog $build/synth.v
link_design pea_slice
set block [ord::get_db_block]

# Convert and snap lengths
proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

# Find instances and ports by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Find the clusters by their index k
# The interface guide numbers them 0 north-west, 1 north-east, 2 south-west
# and 3 south-east.
foreach inst [instances_of pea_cluster] {
  if {![regexp {(\d+)} [$inst getName] -> index] || [info exists cluster($index)]} {
    error "cannot tell the cluster index of [$inst getName]"
  }
  set cluster($index) $inst
}
if {[lsort [array names cluster]] ne {0 1 2 3}} {
  error "expected clusters 0 to 3, found [lsort [array names cluster]]"
}
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 2} { error "expected two staging banks, found [llength $banks]" }

# Count the element rows and columns from the X-net ports
set slice_rows [expr {[llength [ports_matching xnet_w_out*]] / 16}]
set slice_columns [expr {[llength [ports_matching xnet_n_out*]] / 16}]
set cluster_rows [expr {$slice_rows / 2}]
set cluster_columns [expr {$slice_columns / 2}]
puts "floorplan: $slice_rows element rows and $slice_columns columns"

# Size the slice from the cluster and the upright bank
# The spine holds the bank standing, with a halo and two rows' worth of
# room above and below it.
set site_width 0.054
set row_height 0.27
set cluster_master [$cluster(0) getMaster]
set cluster_width [um [$cluster_master getWidth]]
set cluster_height [um [$cluster_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set ring [expr {15 * $row_height}]
set channel_limit 12.0
set halo 1.0
set spine [expr {$bank_height + 2 * ($halo + 3.0)}]

set west_x $ring
set south_y $ring
set north_y [expr {$south_y + $cluster_height + $spine}]
set die_width [snap_up [expr {2 * ($ring + $cluster_width) + $channel_limit}] $site_width]
set die_height [snap_up [expr {$north_y + $cluster_height + $ring}] $row_height]

# Make the die and the rows
# The core fills the die but for one row at the north and south edges, which
# keeps the outer rails and their vias inside the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the clusters
# The north-west copy is drawn as is, north-east mirrored in x, south-west
# mirrored in y and south-east both. An unmirrored axis keeps the pins of both
# layers of its direction on their tracks. On a mirrored axis that cannot be
# done, because ASAP7 offsets the tracks of M3 and M5 (M4 and M6) unlike.
# Across y the mirrored copies keep M4 on its tracks, and M6 gets a second
# track pattern through their M6 pins. Across x they keep M3 on its tracks,
# and M5 gets a second track pattern through their M5 pins. Each copy sits
# where its second pattern lies as far from the first as the positions
# allow. The router finds no access to some off-track pins of a mirrored
# copy (DRT-0073), and with M6 off its tracks the first detailed routing
# pass left 4,058 violations along the edges of the copies mirrored in y,
# against a few dozen at the others, so every pin of a mirrored copy must
# lie on a track.
proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list $origin $step]
}

proc on_track {position size mirrored lower upper axis} {
  lassign [track_pattern $lower $axis] offset pitch
  set upper_pitch [lindex [track_pattern $upper $axis] 1]
  set position [ord::microns_to_dbu $position]
  set size [ord::microns_to_dbu $size]
  if {!$mirrored} {
    set common [expr {$pitch * $upper_pitch / [gcd $pitch $upper_pitch]}]
    return [um [expr {$position / $common * $common}]]
  }
  set residue [expr {(2 * $offset - $size) % $pitch}]
  return [um [expr {($position - $residue) / $pitch * $pitch + $residue}]]
}

# Place a copy mirrored in x at or west of a position, with M3 on its
# tracks, and lay the M5 pattern that its M5 pins need
# The pattern runs only as often as the cluster's M5 pins repeat, so the
# router seldom meets its tracks away from the pins.
proc mirrored_in_x {master position size} {
  lassign [track_pattern M3 x] offset pitch
  lassign [track_pattern M5 x] upper_offset upper_pitch
  lassign [track_pattern M5 y] y_offset y_pitch
  set centers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M5"} { lappend centers [expr {([$shape xMin] + [$shape xMax]) / 2}] }
      }
    }
  }
  set repeat 0
  foreach center $centers { set repeat [gcd $repeat [expr {abs($center - [lindex $centers 0])}]] }
  set position [ord::microns_to_dbu $position]
  set size [ord::microns_to_dbu $size]
  set residue [expr {(2 * $offset - $size) % $pitch}]
  set first [expr {($position - $residue) / $pitch * $pitch + $residue}]
  set best {}
  for {set k 0} {$k < $upper_pitch / [gcd $pitch $upper_pitch]} {incr k} {
    set x [expr {$first - $k * $pitch}]
    set upper [expr {($x + $size - $upper_offset) % $upper_pitch}]
    set apart [expr {abs($upper - $upper_offset)}]
    set apart [expr {min($apart, $upper_pitch - $apart)}]
    if {![llength $best] || $apart > [lindex $best 0]} { set best [list $apart $x] }
  }
  lassign $best apart x
  if {$apart} {
    set mirrored [expr {($x + $size - [lindex $centers 0]) % $repeat}]
    make_tracks M5 -x_offset [um $mirrored] -x_pitch [um $repeat] -y_offset [um $y_offset] -y_pitch [um $y_pitch]
    puts "floorplan: second M5 track pattern from [um $mirrored] um every [um $repeat] um for the copies mirrored in x"
  }
  return [um $x]
}

# Place a copy mirrored in y at or south of a position, with M4 on its
# tracks, and lay the M6 pattern that its M6 pins need
proc mirrored_in_y {master position size} {
  lassign [track_pattern M4 y] offset pitch
  lassign [track_pattern M6 y] upper_offset upper_pitch
  lassign [track_pattern M6 x] x_offset x_pitch
  set centers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} { lappend centers [expr {([$shape yMin] + [$shape yMax]) / 2}] }
      }
    }
  }
  set repeat 0
  foreach center $centers { set repeat [gcd $repeat [expr {abs($center - [lindex $centers 0])}]] }
  set position [ord::microns_to_dbu $position]
  set size [ord::microns_to_dbu $size]
  set residue [expr {(2 * $offset - $size) % $pitch}]
  set first [expr {($position - $residue) / $pitch * $pitch + $residue}]
  set best {}
  for {set k 0} {$k < $upper_pitch / [gcd $pitch $upper_pitch]} {incr k} {
    set y [expr {$first - $k * $pitch}]
    set upper [expr {($y + $size - [lindex $centers 0] - $upper_offset) % $upper_pitch}]
    set apart [expr {min($upper, $upper_pitch - $upper)}]
    if {![llength $best] || $apart > [lindex $best 0]} { set best [list $apart $y] }
  }
  lassign $best apart y
  if {$apart} {
    set mirrored [expr {($y + $size - [lindex $centers 0]) % $repeat}]
    make_tracks M6 -x_offset [um $x_offset] -x_pitch [um $x_pitch] -y_offset [um $mirrored] -y_pitch [um $repeat]
    puts "floorplan: second M6 track pattern from [um $mirrored] um every [um $repeat] um for the copies mirrored in y"
  }
  return [um $y]
}

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

set west_x [on_track $west_x $cluster_width 0 M3 M5 x]
set east_x [mirrored_in_x $cluster_master [expr {$west_x + $cluster_width + $channel_limit}] $cluster_width]
set north_y [on_track $north_y $cluster_height 0 M4 M6 y]
set south_y [mirrored_in_y $cluster_master $south_y $cluster_height]
foreach index {0 1 2 3} x [list $west_x $east_x $west_x $east_x] \
    y [list $north_y $north_y $south_y $south_y] orient {R0 MY MX R180} {
  place_macro -macro_name [$cluster($index) getName] -location [list $x $y] -orientation $orient -exact
}

# Check the channel between the clusters of each row
foreach {west east} {0 1 2 3} {
  set channel [expr {[um [[$cluster($east) getBBox] xMin]] - [um [[$cluster($west) getBBox] xMax]]}]
  puts "floorplan: channel between clusters $west and $east is [format %.3f $channel] um"
  if {$channel > $channel_limit} { error "channel of $channel um is over $channel_limit um" }
}
set spine_south [um [[$cluster(2) getBBox] yMax]]
set spine_north [um [[$cluster(0) getBBox] yMin]]
puts "floorplan: spine from $spine_south to $spine_north um"

# Place the staging banks upright in the spine's east half
# The west bank is mirrored so that the pins of both banks face the staging
# logic between them. A strip of rows east of the banks holds the logic
# behind the east pins, whose budgets are the tightest.
set staging_gap 20.0
set port_strip 8.0
set bank_y [expr {($spine_south + $spine_north - $bank_height) / 2}]
set east_bank_x [snap [expr {$die_width - $ring - $port_strip - $halo - $bank_width}] 0.048]
set west_bank_x [snap [expr {$east_bank_x - $staging_gap - $bank_width}] 0.048]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $west_bank_x $bank_y] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_bank_x $bank_y] -orientation R0

# Check that every macro stands upright
# FinFET fins and gates run in one direction, so a macro may be mirrored but
# never turned by 90 degrees.
foreach inst [concat [instances_of pea_cluster] $banks] {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} { error "[$inst getName] is placed $orient, which turns it on its side" }
  puts "floorplan: [$inst getName] at [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] $orient"
}

# Cut the rows round the macros and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins
# Pins of the west and east edges are on M4, of the north and south edges on
# M5, each a track wide and 0.192 um long, centred on a track.
set pin_length 0.192
set edge_layer {west M4 east M4 north M5 south M5}
proc place_edge_pins {edge names positions} {
  global die_width die_height pin_length edge_layer
  set layer [dict get $edge_layer $edge]
  foreach name $names position $positions {
    switch $edge {
      west { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length 0.024] }
      east { set location [list [expr {$die_width - $pin_length / 2}] $position]; set size [list $pin_length 0.024] }
      south { set location [list $position [expr {$pin_length / 2}]]; set size [list 0.024 $pin_length] }
      north { set location [list $position [expr {$die_height - $pin_length / 2}]]; set size [list 0.024 $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Place a pin every step from start, on the tracks of M4 or M5.
proc track_positions {start step count} {
  set first [expr {0.012 + [snap [expr {$start - 0.012}] 0.048]}]
  set positions {}
  for {set k 0} {$k < $count} {incr k} { lappend positions [expr {$first + $k * $step}] }
  return $positions
}

proc pin_center {inst name axis} {
  set box [[$inst findITerm $name] getBBox]
  if {$axis eq "x"} { return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] }
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# Place the X-net pins of the west and east edges
# Row r of the slice lies at the height of the element row that serves it.
# Outputs of the west edge stand at the height of the east edge's inputs, so
# slices tiled by translation meet pin to pin.
set xnet_pitch 0.192
for {set row 0} {$row < $slice_rows} {incr row} {
  set inst [expr {$row < $cluster_rows ? $cluster(0) : $cluster(2)}]
  set local [expr {$row < $cluster_rows ? $row : $slice_rows - 1 - $row}]
  set sum 0.0
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $local + $bit}]
    set sum [expr {$sum + [pin_center $inst "xnet_w_out\[$index\]" y] + [pin_center $inst "xnet_w_in\[$index\]" y]}]
  }
  set positions [track_positions [expr {$sum / 32 - 15.5 * $xnet_pitch}] $xnet_pitch 32]
  set even {}
  set odd {}
  foreach {first second} $positions { lappend even $first; lappend odd $second }
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} { lappend bits [expr {16 * $row + $bit}] }
  place_edge_pins west [lmap bit $bits { string cat "xnet_w_out\[$bit\]" }] $even
  place_edge_pins west [lmap bit $bits { string cat "xnet_w_in\[$bit\]" }] $odd
  place_edge_pins east [lmap bit $bits { string cat "xnet_e_in\[$bit\]" }] $even
  place_edge_pins east [lmap bit $bits { string cat "xnet_e_out\[$bit\]" }] $odd
}

# Place the X-net pins of the north and south edges
for {set column 0} {$column < $slice_columns} {incr column} {
  set inst [expr {$column < $cluster_columns ? $cluster(0) : $cluster(1)}]
  set local [expr {$column < $cluster_columns ? $column : $slice_columns - 1 - $column}]
  set sum 0.0
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $local + $bit}]
    set sum [expr {$sum + [pin_center $inst "xnet_n_out\[$index\]" x] + [pin_center $inst "xnet_n_in\[$index\]" x]}]
  }
  set positions [track_positions [expr {$sum / 32 - 15.5 * $xnet_pitch}] $xnet_pitch 32]
  set even {}
  set odd {}
  foreach {first second} $positions { lappend even $first; lappend odd $second }
  set bits {}
  for {set bit 0} {$bit < 16} {incr bit} { lappend bits [expr {16 * $column + $bit}] }
  place_edge_pins north [lmap bit $bits { string cat "xnet_n_out\[$bit\]" }] $even
  place_edge_pins north [lmap bit $bits { string cat "xnet_n_in\[$bit\]" }] $odd
  place_edge_pins south [lmap bit $bits { string cat "xnet_s_in\[$bit\]" }] $even
  place_edge_pins south [lmap bit $bits { string cat "xnet_s_out\[$bit\]" }] $odd
}

# Place the corner ports at the ends of the edges
# Each corner takes a different edge (north-west on the north edge, north-east
# on the east, south-east on the south, south-west on the west), so that no
# corner pin touches a pin of the abutting slice. The chip's jumper over the
# corner reaches the diagonal slice's port on the other side of the point.
set corner_margin 0.5
set bits {}
for {set bit 0} {$bit < 16} {incr bit} { lappend bits $bit }
foreach {corner edge start direction} [list \
    nw north $corner_margin 1 \
    ne east [expr {$die_height - $corner_margin}] -1 \
    se south [expr {$die_width - $corner_margin}] -1 \
    sw west $corner_margin 1] {
  set positions [track_positions $start [expr {$direction * $xnet_pitch}] 32]
  set even {}
  set odd {}
  foreach {first second} $positions { lappend even $first; lappend odd $second }
  place_edge_pins $edge [lmap bit $bits { string cat "xnet_${corner}_out\[$bit\]" }] $even
  place_edge_pins $edge [lmap bit $bits { string cat "xnet_${corner}_in\[$bit\]" }] $odd
}

# Place the spine's pins on M7 at its west and east ends
# In an abutted row the west spine pins face the east pins of the west
# neighbour, so the chip cannot reach either from the side. Both groups are
# therefore M7 pins that the chip lands on from its M8, while the X-net pins
# keep meeting pin to pin on M4 and M5. Each group fills two M7 tracks, one
# track in from its edge, so no pin comes within a track of an abutted
# copy's. Along the edge a pin is 0.192 um long, centred on an M8 track, so
# that it holds a V7 cut wherever the chip's M8 tracks fall.
set west_ports [ports_matching {instr_* core_clk axi_clk scan_clk core_rst_n axi_rst_n \
  scan_mode scan_en ortree_* s_axi_* scan_in* scan_out*}]
set east_ports [ports_matching {rtr_* stg_*}]
lassign [track_pattern M7 x] m7_offset m7_pitch
lassign [track_pattern M8 y] m8_offset m8_pitch
set m7_pitch [um $m7_pitch]
set m7_offset [um $m7_offset]
set m8_pitch [um $m8_pitch]
set m8_offset [um $m8_offset]
set last_track [expr {int(($die_width - $m7_offset - 0.016) / $m7_pitch)}]
set spine_columns [dict create \
  west [list [expr {$m7_offset + $m7_pitch}] [expr {$m7_offset + 3 * $m7_pitch}]] \
  east [list [expr {$m7_offset + ($last_track - 1) * $m7_pitch}] [expr {$m7_offset + ($last_track - 3) * $m7_pitch}]]]
set spine_margin 2.0
set span [expr {$spine_north - $spine_south - 2 * $spine_margin}]
set count [expr {max([llength $west_ports], [llength $east_ports])}]
set spine_pitch [snap [expr {$span / $count}] $m8_pitch]
if {$spine_pitch < 2 * $m8_pitch} { error "$count pins do not fit the spine's $span um" }
set top [expr {$spine_north - $spine_margin}]
foreach edge {west east} ports [list $west_ports $east_ports] {
  set bottom [expr {$top - $spine_pitch * [llength $ports]}]
  set y [expr {$m8_offset + [snap_up [expr {$bottom - $m8_offset}] $m8_pitch]}]
  set column 0
  foreach name [lreverse $ports] {
    set x [lindex [dict get $spine_columns $edge] $column]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list 0.032 $pin_length]
    set y [expr {$y + $spine_pitch}]
    set column [expr {1 - $column}]
  }
}
puts "floorplan: spine pins on M7 every $spine_pitch um, [llength $west_ports] west and [llength $east_ports] east"

# Check that every pin is placed and that abutted slices meet pin to pin
# A pin may touch a pin of the copy abutted east or north of it only on its
# own layer and only if that is its partner: a west output with the east
# input of the same bit.
proc partner {name} {
  foreach {from to} {_w_out _e_in _w_in _e_out _e_in _w_out _e_out _w_in _n_out _s_in _n_in _s_out _s_in _n_out _s_out _n_in} {
    if {[string first $from $name] >= 0} { return [string map [list $from $to] $name] }
  }
  return ""
}
set reach [ord::microns_to_dbu 1.0]
set die_box [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { error "port [$bterm getName] has no pin" }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set entry [list [$bterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < $reach} { lappend near(west) $entry }
    if {[$box xMax] > [$die_box xMax] - $reach} { lappend near(east) $entry }
    if {[$box yMin] < $reach} { lappend near(south) $entry }
    if {[$box yMax] > [$die_box yMax] - $reach} { lappend near(north) $entry }
  }
}
foreach {low high dx dy} [list west east [$die_box xMax] 0 south north 0 [$die_box yMax]] {
  set touching 0
  foreach mine $near($high) {
    lassign $mine name layer x0 y0 x1 y1
    set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
    foreach theirs $near($low) {
      lassign $theirs other other_layer u0 v0 u1 v1
      if {$other_layer ne $layer} continue
      set u0 [expr {$u0 + $dx}]
      set u1 [expr {$u1 + $dx}]
      set v0 [expr {$v0 + $dy}]
      set v1 [expr {$v1 + $dy}]
      if {$u0 >= $x1 + $space || $x0 >= $u1 + $space || $v0 >= $y1 + $space || $y0 >= $v1 + $space} continue
      if {[partner $name] ne $other} { error "pins $name and $other would meet in a copy abutted on the $high edge" }
      incr touching
    }
  }
  puts "floorplan: $touching pin pairs meet across the $high edge"
}

# Place a standard cell on the free row site nearest to a point
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set reach [ord::microns_to_dbu 5]
  set used {}
  foreach other [$block getInsts] {
    if {![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
    lappend used [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set target [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    for {set offset 0} {$offset <= $reach} {incr offset $site} {
      foreach left [list [expr {$target + $offset}] [expr {$target - $offset}]] {
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set free 1
        foreach other $used {
          lassign $other x0 y0 x1 y1
          if {$x1 > $left && $x0 < $left + $width && $y1 > [$box yMin] && $y0 < [$box yMax]} { set free 0; break }
        }
        if {!$free} continue
        set distance [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $left [$box yMin] [$row getOrient]] }
        break
      }
    }
  }
  if {![llength $best]} { error "no free site near [um $x] [um $y] for [$inst getName]" }
  lassign $best distance left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [um $left] [um $bottom]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

# Place the clock multiplexers at the spine's west end
# Each stands beside its clock pin, with the inverter of its select next to it.
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  if {[llength $loads] != 1} { error "$port should feed its clock multiplexer alone, not [llength $loads] cells" }
  set mux [lindex $loads 0]
  place_near $mux [expr {$ring + 2}] $y
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [$iterm getNet]
    if {[$source getBTermCount]} continue
    set inverter [driver_of $source]
    if {[$inverter isPlaced]} continue
    place_near $inverter [expr {$ring + 2}] $y
  }
}

# Place each cluster's root clock gate in the spine beside its clock pin
foreach index {0 1 2 3} {
  set iterm [$cluster($index) findITerm clk]
  set gate [driver_of [$iterm getNet]]
  set x [pin_center $cluster($index) clk x]
  set y [pin_center $cluster($index) clk y]
  set y [expr {$index < 2 ? $y - 1.5 : $y + 1.5}]
  place_near $gate $x $y
}

# Report and write
puts "floorplan: slice [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_height / $die_width}]]"
write_db $build/floorplan.odb
