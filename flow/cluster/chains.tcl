# Cluster scan chain trace

# Find the next stage of a chain behind a net
# Returns the kind of stage (flop or port), the stage and the inverters
# passed on the way. Buffers and inverters that repair puts on the serial
# path are followed.
proc serial_load {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst 0]
    }
    if {![regexp {^(BUF|INV|HB)} $master kind]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [serial_load [$output getNet]]
        if {$found ne ""} {
          return [lreplace $found 2 2 [expr {[lindex $found 2] + ($kind eq "INV")}]]
        }
      }
    }
  }
  return ""
}

# Trace every chain from scan_in to scan_out
# Returns chain, flops and inversions for each chain. Each SDFH stage
# inverts, because the chain runs from QN to SI.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$port getNet]
    set length 0
    set inversions 0
    while {1} {
      set found [serial_load $net]
      if {$found eq ""} {
        error "chain $chain breaks after $length flops at [$net getName]"
      }
      lassign $found kind stage inverters
      incr inversions $inverters
      if {$kind eq "port"} break
      incr length
      incr inversions
      set net [[$stage findITerm QN] getNet]
    }
    if {[$stage getName] ne "scan_out\[$chain\]"} {
      error "chain $chain ends at [$stage getName]"
    }
    lappend chains [list $chain $length $inversions]
  }
  return $chains
}

# Write the chains for the shift simulation
# One line a chain: chain, flops and inversions from scan_in to scan_out.
proc write_chains {file} {
  set out [open $file w]
  puts $out "# chain length inversions"
  set total 0
  foreach chain [trace_chains] {
    lassign $chain index length inversions
    puts $out "$index $length $inversions"
    puts "Chain $index: $length flops, $inversions inversions"
    incr total $length
  }
  close $out
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$total != $flops} {
    error "chains hold $total of $flops scan flops"
  }
}
