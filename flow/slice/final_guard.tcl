# Slice final stage: hold guard of the setup swaps
# Run by final.tcl in a session of its own, once in func and once in shift.
# It reads both corners (FINAL_GUARD_CORNERS), extracts the final stage's
# database, reads the mode's constraints on the extracted parasitics, makes
# every swap listed in FINAL_GUARD_IN, and takes back each swap whose cell
# then carries a path with less hold slack than FINAL_GUARD_MARGIN, until
# every swap left keeps its margin. The swaps that stay are written to
# FINAL_GUARD_OUT.

set build $::env(SLICE_BUILD)
set margin $::env(FINAL_GUARD_MARGIN)
read_db $::env(FINAL_CHECK_DB)
source [file dirname [info script]]/$::env(FINAL_GUARD_CORNERS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/final_guard_[file rootname [file tail $::env(FINAL_GUARD_SDC)]].spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
source $::env(FINAL_GUARD_SDC)

proc worst_hold {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack eq ""} { error "final_guard: no hold slack at [get_full_name $pin]" }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "final_guard: $inst has no output pin" }
  return $worst
}

set file [open $::env(FINAL_GUARD_IN)]
set lines [split [string trim [read $file]] \n]
close $file
set kept {}
foreach line $lines {
  if {$line eq ""} continue
  if {[llength $line] != 3} { error "final_guard: line not understood: $line" }
  lassign $line inst master endpoint
  set cell [get_cells $inst]
  set old($inst) [get_property $cell ref_name]
  set before($inst) [worst_hold $inst]
  lappend kept $inst
  set line_of($inst) $line
}
foreach inst $kept {
  replace_cell [get_cells $inst] [lindex $line_of($inst) 1]
}
for {set pass 1} {$pass <= 20} {incr pass} {
  set back {}
  foreach inst $kept {
    set after [worst_hold $inst]
    if {$after < $margin} {
      puts [format "final_guard: %s back to %s, hold %.2f ps after the swap (%.2f before), under %.1f ps" \
        $inst $old($inst) $after $before($inst) $margin]
      replace_cell [get_cells $inst] $old($inst)
      lappend back $inst
    }
  }
  if {$back eq ""} break
  set left {}
  foreach inst $kept {
    if {$inst ni $back} { lappend left $inst }
  }
  set kept $left
  if {$pass == 20} { error "final_guard: the swaps did not settle in 20 passes" }
}
set file [open $::env(FINAL_GUARD_OUT) w]
foreach inst $kept {
  puts [format "final_guard: %s to %s keeps hold %.2f ps (%.2f before)" $inst [lindex $line_of($inst) 1] [worst_hold $inst] $before($inst)]
  puts $file $line_of($inst)
}
close $file
puts "final_guard: [llength $kept] of [llength [array names old]] swaps keep $margin ps of hold in [file tail $::env(FINAL_GUARD_SDC)]"
