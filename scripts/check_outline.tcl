# Slice and cluster outline check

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

proc finish {} {
  global failures
  if {$failures} {
    puts "FAIL check-outline: $failures checks failed"
    exit 1
  }
  puts "PASS check-outline: outline, floorplan and pin order meet their targets"
  exit 0
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Read each level into its own database
proc open_level {level variable} {
  if {![info exists ::env($variable)]} {
    judge 0 "$level database named by $variable"
    return ""
  }
  set path $::env($variable)
  puts "check-outline: reading the $level from $path"
  if {![file isfile $path]} {
    judge 0 "$level database $path exists"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getDbUnitsPerMicron] != 1000} {
    judge 0 "$level database counts 1000 units a micron"
    return ""
  }
  return $block
}

set cluster_block [open_level cluster CLUSTER_DB]
set slice_block [open_level slice SLICE_DB]
if {$cluster_block eq "" || $slice_block eq ""} {
  finish
}

# Check every memory stands upright
# FinFET gates all run one way, so a macro may be mirrored but never turned.
foreach block [list $cluster_block $slice_block] {
  set macros 0
  set turned 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      puts "      [$inst getName] is placed $orient"
      incr turned
    }
  }
  judge [expr {$macros > 0 && $turned == 0}] "[$block getName] macros stand upright ($macros macros, $turned turned)"
}

# Measure the cluster utilisation
# Cells, taps and memories count, fill and decap do not. The core is sized
# for 46% at placement, within 3 points for the spread of synthesis. The
# clock tree, hold buffers at the memory pins and timing repair add about
# 6 points after placement, so later stages may reach 52%.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set band [expr {$stage eq "place" ? {43.0 49.0} : {43.0 52.0}}]
if {[info exists ::env(UTILISATION_BAND)]} {
  set band $::env(UTILISATION_BAND)
}
set used 0.0
foreach inst [$cluster_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$cluster_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $used / $core_area}]
lassign $band low high
judge [expr {$utilisation >= $low && $utilisation <= $high}] [format \
  "cluster utilisation %.1f%% (%.0f of %.0f um2) within %.0f%% to %.0f%% at the %s stage" \
  $utilisation $used $core_area $low $high $stage]

# Find the clusters by their index k
# 0 is north-west, 1 north-east, 2 south-west and 3 south-east.
set die [$slice_block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] getName] ne [$cluster_block getName]} continue
  if {[regexp {(\d+)} [$inst getName] -> index]} {
    set cluster($index) $inst
  }
}
if {[lsort [array names cluster]] ne {0 1 2 3}} {
  judge 0 "slice holds clusters 0 to 3 (found [lsort [array names cluster]])"
  finish
}
foreach index {0 1 2 3} {
  set box($index) [$cluster($index) getBBox]
  puts "check-outline: cluster $index at [box_um $box($index)] [$cluster($index) getOrient]"
}
set master [$cluster(0) getMaster]
set drawn [$cluster_block getDieArea]
judge [expr {[$master getWidth] == [$drawn dx] && [$master getHeight] == [$drawn dy]}] [format \
  "slice places the cluster at its drawn size %.3f x %.3f um" [um [$drawn dx]] [um [$drawn dy]]]
set clusters_in_place [expr {[$box(0) xMax] <= [$box(1) xMin] && [$box(2) xMax] <= [$box(3) xMin]
  && [$box(2) yMax] <= [$box(0) yMin] && [$box(3) yMax] <= [$box(1) yMin]}]
judge $clusters_in_place "clusters stand north-west, north-east, south-west and south-east"

# Measure the channel between the clusters of each row
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]
foreach {west east} {0 1 2 3} {
  set channel [um [expr {[$box($east) xMin] - [$box($west) xMax]}]]
  set level [expr {[$box($west) yMin] == [$box($east) yMin] && [$box($west) yMax] == [$box($east) yMax]}]
  judge [expr {$level && $channel >= 0 && $channel <= $channel_limit}] [format \
    "channel between clusters %d and %d is %.3f um, at most %.1f um, rows level" $west $east $channel $channel_limit]
}

# Measure the ring on every edge
# The ring holds the port buffers and the X-net reordering tracks. The plan
# gives it about 4 um, and the band allows half a micron less and a micron
# more for the rounding of cluster positions to rows and tracks.
set ring_band {3.5 5.0}
set rings [list \
  west [um [expr {min([$box(0) xMin], [$box(2) xMin]) - [$die xMin]}]] \
  east [um [expr {[$die xMax] - max([$box(1) xMax], [$box(3) xMax])}]] \
  north [um [expr {[$die yMax] - max([$box(0) yMax], [$box(1) yMax])}]] \
  south [um [expr {min([$box(2) yMin], [$box(3) yMin]) - [$die yMin]}]]]
lassign $ring_band low high
dict for {edge ring} $rings {
  judge [expr {$ring >= $low && $ring <= $high}] [format "%s ring %.3f um within %.1f to %.1f um" $edge $ring $low $high]
}

# Check both outlines
# The partition and the slice are tall rectangles of about 2:1, taken here
# as 1.8 to 2.2.
set aspect_band {1.8 2.2}
if {[info exists ::env(ASPECT_BAND)]} {
  set aspect_band $::env(ASPECT_BAND)
}
lassign $aspect_band low high
set cluster_die [$cluster_block getDieArea]
foreach level {cluster slice} outline [list [list [um [$cluster_die dx]] [um [$cluster_die dy]]] [list $width $height]] {
  lassign $outline level_width level_height
  set aspect [expr {$level_height / $level_width}]
  judge [expr {$aspect >= $low && $aspect <= $high}] [format "%s %.3f x %.3f um, aspect %.2f:1 within %.1f to %.1f" \
    $level $level_width $level_height $aspect $low $high]
}

# Collect the pin shapes of the slice
# A shape touches an edge when it reaches the die boundary. Shapes within
# 1 um of an edge are the ones that an abutted copy can meet.
set reach 1000
set shapes {}
set unpinned {}
foreach bterm [$slice_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      lappend shapes [list $name [$layer getName] [$layer getRoutingLevel] [$layer getSpacing] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      incr found
    }
  }
  if {!$found} {
    lappend unpinned $name
  }
}
foreach name [lrange $unpinned 0 9] {
  puts "      $name has no pin"
}
judge [expr {[llength $unpinned] == 0}] "every signal port has a pin ([llength $unpinned] without)"
foreach shape $shapes {
  set pin([lindex $shape 0]) $shape
}

proc edges_of {shape} {
  global die
  lassign $shape name layer level space x0 y0 x1 y1
  set touched {}
  if {$x0 <= [$die xMin]} { lappend touched west }
  if {$x1 >= [$die xMax]} { lappend touched east }
  if {$y0 <= [$die yMin]} { lappend touched south }
  if {$y1 >= [$die yMax]} { lappend touched north }
  return $touched
}

proc near {shape edge} {
  global die reach
  lassign $shape name layer level space x0 y0 x1 y1
  switch $edge {
    west { return [expr {$x0 < [$die xMin] + $reach}] }
    east { return [expr {$x1 > [$die xMax] - $reach}] }
    south { return [expr {$y0 < [$die yMin] + $reach}] }
    north { return [expr {$y1 > [$die yMax] - $reach}] }
  }
}

proc centre {shape} {
  lassign $shape name layer level space x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Check each X-net output meets the abutted copy's input
# Slices tile by translation, so the west output of a bit must have exactly
# the layer and span of the east input of the same bit, and likewise north
# and south.
set word_edge {n north s south w west e east}
set opposite {n s s n w e e w}
set unmatched 0
set matched 0
foreach side {n s w e} {
  set far [dict get $opposite $side]
  for {set bit 0} {[info exists pin(xnet_${side}_out\[$bit\])]} {incr bit} {
    set out $pin(xnet_${side}_out\[$bit\])
    set in_name "xnet_${far}_in\[$bit\]"
    if {![info exists pin($in_name)]} {
      incr unmatched
      puts "      [lindex $out 0] has no partner $in_name"
      continue
    }
    set in $pin($in_name)
    lassign $out - out_layer - - ox0 oy0 ox1 oy1
    lassign $in - in_layer - - ix0 iy0 ix1 iy1
    set along [expr {$side in {n s} ? max(abs($ox0 - $ix0), abs($ox1 - $ix1)) : max(abs($oy0 - $iy0), abs($oy1 - $iy1))}]
    set placed [expr {[dict get $word_edge $side] in [edges_of $out] && [dict get $word_edge $far] in [edges_of $in]}]
    if {$out_layer ne $in_layer || $along > 1 || !$placed} {
      incr unmatched
      if {$unmatched <= 10} {
        puts "      [lindex $out 0] ($out_layer [edges_of $out]) and $in_name ($in_layer [edges_of $in]) are $along nm apart"
      }
    } else {
      incr matched
    }
  }
}
judge [expr {$unmatched == 0 && $matched > 0}] "every X-net edge output meets the abutted copy's input ($matched meet, $unmatched do not)"

# Check each word stands at its element row or column
# Row r is served by cluster 0 or 2 and column c by cluster 0 or 1, each
# cluster holding R rows and two columns. The south clusters are mirrored in
# y, so their local row 0 is the slice's last row.
set rows [expr {[llength [array names pin {xnet_w_out*}]] / 16}]
set columns [expr {[llength [array names pin {xnet_n_out*}]] / 16}]
set cluster_rows [expr {$rows / 2}]
set misplaced 0
for {set row 0} {$row < $rows} {incr row} {
  if {$row < $cluster_rows} {
    set pitch [expr {([$box(0) yMax] - [$box(0) yMin]) / double($cluster_rows)}]
    set top [expr {[$box(0) yMax] - $row * $pitch}]
  } else {
    set pitch [expr {([$box(2) yMax] - [$box(2) yMin]) / double($cluster_rows)}]
    set top [expr {[$box(2) yMin] + ($rows - $row) * $pitch}]
  }
  foreach word {xnet_w_out xnet_w_in xnet_e_out xnet_e_in} {
    set sum 0.0
    for {set bit [expr {16 * $row}]} {$bit < 16 * ($row + 1)} {incr bit} {
      set sum [expr {$sum + [lindex [centre $pin($word\[$bit\])] 1]}]
    }
    set middle [expr {$sum / 16}]
    if {$middle > $top || $middle < $top - $pitch} {
      incr misplaced
      puts [format "      %s row %d centred at %.3f um, outside its row %.3f to %.3f um" \
        $word $row [um $middle] [um [expr {$top - $pitch}]] [um $top]]
    }
  }
}
for {set column 0} {$column < $columns} {incr column} {
  set index [expr {$column < $columns / 2 ? 0 : 1}]
  set half [expr {([$box($index) xMax] - [$box($index) xMin]) / 2.0}]
  set local [expr {$column % 2}]
  set left [expr {[$box($index) xMin] + $local * $half}]
  foreach word {xnet_n_out xnet_n_in xnet_s_out xnet_s_in} {
    set sum 0.0
    for {set bit [expr {16 * $column}]} {$bit < 16 * ($column + 1)} {incr bit} {
      set sum [expr {$sum + [lindex [centre $pin($word\[$bit\])] 0]}]
    }
    set middle [expr {$sum / 16}]
    if {$middle < $left || $middle > $left + $half} {
      incr misplaced
      puts [format "      %s column %d centred at %.3f um, outside its column %.3f to %.3f um" \
        $word $column [um $middle] [um $left] [um [expr {$left + $half}]]]
    }
  }
}
judge [expr {$misplaced == 0 && $rows > 0 && $columns > 0}] \
  "X-net words of $rows rows and $columns columns stand at their element row or column ($misplaced astray)"

# Check the corner ports
# Each corner word sits at the very end of an edge, with no other pin of that
# edge between it and the corner, and its diagonal copy's partner is reached
# by a jumper over the corner of at most the stated length.
set jumper_limit [expr {[info exists ::env(JUMPER_LIMIT)] ? $::env(JUMPER_LIMIT) : 15.0}]
set corner_point [list nw [list [$die xMin] [$die yMax]] ne [list [$die xMax] [$die yMax]] \
  sw [list [$die xMin] [$die yMin]] se [list [$die xMax] [$die yMin]]]
set diagonal [list nw [list [expr {-[$die dx]}] [$die dy]] ne [list [$die dx] [$die dy]] \
  sw [list [expr {-[$die dx]}] [expr {-[$die dy]}]] se [list [$die dx] [expr {-[$die dy]}]]]
set corner_faults 0
set longest 0
foreach corner {nw ne sw se} {
  lassign [dict get $corner_point $corner] px py
  set far [dict get {nw se se nw ne sw sw ne} $corner]
  set reach_of_word 0
  set word_edges {}
  foreach name [array names pin "xnet_${corner}_*"] {
    set shape $pin($name)
    lassign [centre $shape] cx cy
    set reach_of_word [expr {max($reach_of_word, abs($cx - $px) + abs($cy - $py))}]
    set touched [edges_of $shape]
    if {![llength $touched]} {
      incr corner_faults
      puts "      $name does not reach the die edge"
    }
    lappend word_edges {*}$touched
  }
  foreach shape $shapes {
    if {[string match "xnet_${corner}_*" [lindex $shape 0]]} continue
    set shared 0
    foreach edge [edges_of $shape] {
      if {$edge in $word_edges} { set shared 1 }
    }
    if {!$shared} continue
    lassign [centre $shape] cx cy
    if {abs($cx - $px) + abs($cy - $py) < $reach_of_word} {
      incr corner_faults
      puts "      [lindex $shape 0] stands between the $corner corner word and the corner"
    }
  }
  lassign [dict get $diagonal $corner] dx dy
  for {set bit 0} {$bit < 16} {incr bit} {
    set out "xnet_${corner}_out\[$bit\]"
    set in "xnet_${far}_in\[$bit\]"
    if {![info exists pin($out)] || ![info exists pin($in)]} {
      incr corner_faults
      puts "      $out or $in is missing"
      continue
    }
    lassign [centre $pin($out)] ox oy
    lassign [centre $pin($in)] ix iy
    set jumper [expr {abs($ox - $ix - $dx) + abs($oy - $iy - $dy)}]
    set longest [expr {max($longest, $jumper)}]
  }
  puts [format "check-outline: %s corner word within %.3f um of the corner" $corner [um $reach_of_word]]
}
judge [expr {$corner_faults == 0}] "corner words stand at the very ends of their edges ($corner_faults faults)"
judge [expr {$longest <= $jumper_limit * 1000}] [format \
  "longest corner jumper to the diagonal copy is %.3f um, at most %.1f um" [um $longest] $jumper_limit]

# Check no pin meets a pin of an abutted copy unless it is its partner
# Copies east, north, north-east and south-east cover all eight neighbours,
# since the other four see the same pairs from the far side. Shapes closer
# than their layer's spacing count as meeting, and partners must abut
# across the edge with the same span along it.
proc partner {name} {
  foreach {from to} {_w_out _e_in _w_in _e_out _e_in _w_out _e_out _w_in _n_out _s_in _n_in _s_out _s_in _n_out _s_out _n_in} {
    if {[string first $from $name] >= 0} {
      return [string map [list $from $to] $name]
    }
  }
  return ""
}
set clashes 0
set meetings 0
foreach {neighbour dx dy mine theirs} [list \
    east [$die dx] 0 {east} {west} \
    north 0 [$die dy] {north} {south} \
    north-east [$die dx] [$die dy] {east north} {west south} \
    south-east [$die dx] [expr {-[$die dy]}] {east south} {west north}] {
  set ours {}
  set others {}
  foreach shape $shapes {
    foreach edge $mine {
      if {[near $shape $edge]} { lappend ours $shape; break }
    }
    foreach edge $theirs {
      if {[near $shape $edge]} { lappend others $shape; break }
    }
  }
  foreach shape $ours {
    lassign $shape name layer level space x0 y0 x1 y1
    foreach other $others {
      lassign $other other_name other_layer - - u0 v0 u1 v1
      if {$other_layer ne $layer} continue
      set u0 [expr {$u0 + $dx}]
      set u1 [expr {$u1 + $dx}]
      set v0 [expr {$v0 + $dy}]
      set v1 [expr {$v1 + $dy}]
      if {$u0 >= $x1 + $space || $x0 >= $u1 + $space || $v0 >= $y1 + $space || $y0 >= $v1 + $space} continue
      if {$neighbour eq "east"} {
        set exact [expr {$v0 == $y0 && $v1 == $y1 && $u0 == $x1}]
      } else {
        set exact [expr {$u0 == $x0 && $u1 == $x1 && $v0 == $y1}]
      }
      if {$neighbour in {east north} && [partner $name] eq $other_name && $exact} {
        incr meetings
        continue
      }
      incr clashes
      if {$clashes <= 10} {
        puts "      $name meets $other_name of the copy to the $neighbour on $layer"
      }
    }
  }
}
judge [expr {$clashes == 0}] "no pin meets a pin of an abutted copy but its partner ($meetings meet, $clashes clash)"

# Check every other pin can be reached
# A pin is reached from the side when it touches its edge, or from the
# chip's M8 when it is an M7 pin within 1 um of its edge. The sequencer's
# and AXI ports face west, the router and staging ports east.
set west_ports {instr_* ortree_* s_axi_* core_clk axi_clk scan_clk core_rst_n axi_rst_n scan_mode scan_en scan_in* scan_out*}
set east_ports {rtr_* stg_*}
set top_level 7
set unreachable 0
set checked 0
foreach shape $shapes {
  lassign $shape name layer level
  if {[string match xnet_* $name]} continue
  set edge ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} { set edge west }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} { set edge east }
  }
  incr checked
  set reached [expr {$edge ne "" && $level <= $top_level
    && ($edge in [edges_of $shape] || ($level == $top_level && [near $shape $edge]))}]
  if {!$reached} {
    incr unreachable
    if {$unreachable <= 10} {
      puts "      $name on $layer at [edges_of $shape] cannot be reached from the [expr {$edge eq "" ? "any" : $edge}] side"
    }
  }
}
judge [expr {$unreachable == 0 && $checked > 0}] "every other pin is reached from its edge or from M8 ($checked pins, $unreachable not)"

# Check no pin lands on a supply shape or on another pin
set pin_layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
set supply {}
foreach net [$slice_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $pin_layers} continue
      set shape [list [$net getName] [[$wire getTechLayer] getName] 0 0 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      foreach edge {west east north south} {
        if {[near $shape $edge]} { lappend supply $shape; break }
      }
    }
  }
}
set shorts 0
set sorted [lsort -integer -index 4 $shapes]
for {set i 0} {$i < [llength $sorted]} {incr i} {
  lassign [lindex $sorted $i] name layer - - x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $sorted]} {incr j} {
    lassign [lindex $sorted $j] other other_layer - - u0 v0 u1 v1
    if {$u0 >= $x1} break
    if {$other_layer eq $layer && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      incr shorts
      puts "      $name overlaps $other on $layer"
    }
  }
  foreach wire $supply {
    lassign $wire net wire_layer - - u0 v0 u1 v1
    if {$wire_layer eq $layer && $u0 < $x1 && $x0 < $u1 && $v0 < $y1 && $y0 < $v1} {
      incr shorts
      puts "      $name overlaps $net on $layer"
    }
  }
}
judge [expr {$shorts == 0}] "no pin overlaps another pin or a supply shape ($shorts overlaps, [llength $supply] supply shapes near the edges)"

finish
