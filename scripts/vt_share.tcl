# SLVT share of each level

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

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set levels [list cluster $::env(CLUSTER_DB) slice $::env(SLICE_DB)]

# Count standard cells by threshold flavour
# Macros, taps (also used as end caps), fill and decap are physical or hard
# blocks, not logic, so they are left out of the share. Every other master
# must carry an ASAP7 flavour suffix.
foreach {level database} $levels {
  puts "vt-share: reading the $level from $database"
  if {![file isfile $database]} {
    judge 0 "$level database $database exists"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  set counts {SL 0 L 0 R 0 SRAM 0}
  set left_out 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
      lappend unknown $name
      continue
    }
    dict incr counts $flavour
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "vt-share: %s has %d standard cells (%d macros, taps, fill and decap left out)" \
    $level $total $left_out]
  dict for {flavour count} $counts {
    puts [format "          %-4s %7d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  foreach name [lrange [lsort -unique $unknown] 0 9] {
    puts "      $name has no flavour suffix"
  }
  judge [expr {[llength $unknown] == 0}] "$level cells all carry a flavour ([llength $unknown] without)"
  judge [expr {$total > 0}] "$level has standard cells to count"
  if {$total > 0} {
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    judge [expr {$share <= $limit}] [format "%s SLVT share %.1f%% is at most %.1f%%" $level $share $limit]
  }
}

if {$failures} {
  puts "FAIL vt-share: $failures checks failed"
  exit 1
}
puts "PASS vt-share: SLVT at most $limit% of the cells at each level"
