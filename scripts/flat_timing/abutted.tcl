# Timing of two abutted slices across their X-net

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set skew $::env(FLAT_SKEW)
puts "abutted: slice pair in mode $mode at the $corner corner, $skew ps skew between the copies"
source [file dirname [info script]]/load.tcl

# Link the pair
# The pair's own SPEF holds the links, which join the copies' port nets.
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design pea_slice_pair
foreach copy {copy_a copy_b} {
  read_slice_parasitics $copy
}
if {$::env(FLAT_SLICE_SPEF) ne ""} {
  read_spef $::env(FLAT_PAIR_SPEF)
}
puts "RESULT abutted $mode $corner parasitics missing [missing_parasitics 1]"

# Take the clocks, case analysis and derates of the slice
# The pair has no port budgets, since every path judged here runs from one
# copy's X-net output register to the other copy's registers.
set file [open $::env(FLAT_SDC)]
set constraints [read $file]
close $file
set kept {}
foreach line [split $constraints \n] {
  if {[regexp {^(\w+)} $line -> command]
      && $command in {create_clock set_clock_uncertainty set_case_analysis set_timing_derate}} {
    lappend kept $line
  }
}
if {![regexp {set_clock_uncertainty -setup (\d+) \[all_clocks\]} $constraints -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold (\d+) \[all_clocks\]} $constraints -> hold_uncertainty]} {
  error "no setup and hold uncertainty for all clocks in $::env(FLAT_SDC)"
}
puts "abutted: [llength $kept] lines taken from $::env(FLAT_SDC)"
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
eval [join $kept \n]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
derate_private_memories

# Add the skew between the copies
# Both copies hang on one clock of the mode, each with its own tree. The
# chip's skew between abutting slices is added to the uncertainty, which
# counts it against setup and hold alike. The integration notes bound it for
# core_clk, and scan_clk is given the same.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $skew}] [all_clocks]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $skew}] [all_clocks]

# Time every link
# A link is one copy's output word on one edge or corner and the other copy's
# opposite input. Every bit of every link must carry timed paths. Paths are
# found through the copies' port pins, since OpenSTA finds none through a
# net of the pair.
set links {}
set bits {}
foreach net [get_nets *_to_*] {
  regsub {\[\d+\]$} [get_full_name $net] {} link
  dict lappend links $link {*}[get_pins -of_objects $net]
  dict lappend bits $link $net
}

# Tell whether a bit carries a timed path
# The worst slack at the receiving copy's first cell is finite only if some
# path that crosses the bit ends at a check. That cell is found from the
# copy's port pin, since the net of the pair joins hierarchical pins only.
proc timed {net side} {
  foreach port [get_pins -of_objects $net -filter "direction == input"] {
    foreach pin [get_fanout -from $port -flat -pin_levels 1] {
      if {[get_property $pin direction] ne "input"} continue
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} { return 1 }
    }
  }
  return 0
}
puts "abutted: [dict size $links] links of [llength [get_nets *_to_*]] bits"

# Look for paths through two links
# A path from an X-net input of one copy to an X-net output of the same copy
# would be timed here only in part.
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects [get_nets *_to_*]] {
  if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
}
set through [find_timing_paths -through $inputs -through $outputs -path_delay max -group_path_count 1000]
puts "RESULT abutted $mode $corner feedthrough paths [llength $through]"

set report [open $out/links.rpt w]
dict for {link pins} $links {
  foreach {check side} {setup max hold min} {
    set untimed 0
    foreach bit [dict get $bits $link] {
      if {![timed $bit $side]} {
        if {$untimed < 4} { puts "abutted: no $check path through [get_full_name $bit]" }
        incr untimed
      }
    }
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    set worst INF
    set total 0.0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "RESULT abutted %s %s link %s %s wns %s tns %s endpoints %d untimed %d" \
      $mode $corner $link $check $worst $total [llength $ends] $untimed]
    if {[llength $ends]} {
      sta::redirect_string_begin
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1
      puts $report "$link $check\n[sta::redirect_string_end]"
    }
  }
}
close $report
puts "abutted: done"
