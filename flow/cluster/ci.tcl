# Cluster checks through global placement

set previous scan
source [file dirname [info script]]/setup.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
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

# Read the constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are
# caught and counted.
utl::teeStringBegin
read_sdc constraints/cluster_func.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
judge [expr {$unmatched == 0}] "every name in cluster_func.sdc matches ($unmatched unmatched)"

# Check the SRAMs are legal
set die [$block getDieArea]
set memories [memories]
foreach memory $memories {
  set name [$memory getName]
  set box [$memory getBBox]
  judge [expr {[$memory getOrient] in {R0 MX MY R180}}] "$name is [$memory getOrient]"
  judge [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}] "$name lies inside the die"
  judge [expr {[$memory getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
}
set overlaps 0
for {set i 0} {$i < [llength $memories]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $memories]} {incr j} {
    set a [[lindex $memories $i] getBBox]
    set b [[lindex $memories $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
judge [expr {$overlaps == 0}] "no two SRAMs overlap ($overlaps pairs)"

# Check every supply pin is connected
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
judge [expr {$loose == 0}] "every supply pin is on a supply net ($loose loose)"
foreach net {VDD VSS} {
  judge [expr {![catch {check_power_grid -net $net}]}] "$net grid reaches every supply pin"
}

# Check the grid lands on the rails of every SRAM
foreach net {VDD VSS} {
  foreach memory $memories {
    set landed([$memory getName]) 0
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      foreach memory $memories {
        set box [$memory getBBox]
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr landed([$memory getName])
        }
      }
    }
  }
  foreach memory $memories {
    set name [$memory getName]
    judge [expr {$landed($name) > 0}] "$name has $landed($name) $net vias from M4 to M5"
  }
}

# Place globally
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Check every endpoint is constrained
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set findings [regexp -all -line {^Warning:.*} $messages]
judge [expr {$findings == 0}] "check_setup finds nothing ($findings findings)"

write_db $build/ci.odb
if {$failures} {
  error "$failures checks failed"
}
puts "All checks passed"
