# Timing view corrections

# Measure the OCV inside a block from each input
# write_timing_model leaves the derates out, so every setup and hold value of
# the view lacks 5% of the data and clock paths behind its pin. Each input's
# worst slack is taken with and without the derates, against plain clocks
# with no reference pin, and the difference is added to that input's checks
# once the view is written. The caller has read the parasitics and created
# the clocks. inputs and outputs alternate a clock and the ports timed on it,
# and memory names the macro that gets twice the derate.
# The outputs' clock-to-output is measured in the same session without
# derates and left in ::output_arrivals for correct_view.
proc measure_port_ocv {inputs outputs memory} {
  set ::output_arrivals {}
  set_propagated_clock [all_clocks]
  set_load 4 [all_outputs]
  foreach {clock ports} $inputs {
    set_input_delay 0 -clock $clock $ports
  }

  set slacks {}
  foreach {label early late memory_early memory_late} {derated 0.95 1.05 0.90 1.10 nominal 1.0 1.0 1.0 1.0} {
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late $late -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late $late -net_delay
    set_timing_derate -early $memory_early -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late $memory_late -cell_delay [get_lib_cells */$memory]
    foreach {clock ports} $inputs {
      foreach port $ports {
        foreach edge {rise fall} {
          foreach side {max min} {
            set paths [find_timing_paths -${edge}_from $port -path_delay $side]
            if {[llength $paths]} {
              dict set slacks $label [get_name $port] $edge $side [sta::time_sta_ui [[lindex $paths 0] slack]]
            }
          }
        }
      }
    }
  }

  # Measure each output's earliest and latest clock-to-output
  foreach {clock ports} $outputs {
    set_output_delay 0 -clock $clock $ports
    foreach port $ports {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [find_timing_paths -${edge}_to $port -path_delay $side]
          if {[llength $paths]} {
            dict set ::output_arrivals [get_name $port] $edge $side [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
          }
        }
      }
    }
    unset_output_delay -clock $clock $ports
  }

  set ocv {}
  dict for {port edges} [dict get $slacks nominal] {
    dict for {edge sides} $edges {
      dict for {side slack} $sides {
        if {![dict exists $slacks derated $port $edge $side]} continue
        set lost [expr {$slack - [dict get $slacks derated $port $edge $side]}]
        dict set ocv $port $edge [dict get {max setup min hold} $side] $lost
      }
    }
  }
  foreach {clock ports} $inputs {
    unset_input_delay -clock $clock $ports
  }
  return $ocv
}

# Measure the cluster's inside OCV
proc measure_inside_ocv {} {
  create_clock -name core_clk -period 1176 [get_ports clk]
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  set inputs [get_ports -filter "direction == input" {rst_n instr_* row_* dn_* up_* xnet_*}]
  set outputs [get_ports -filter "direction == output" {up_* dn_* xnet_*}]
  return [measure_port_ocv [list core_clk $inputs] [list core_clk $outputs] fakeram7_256x32]
}

# Add the inside OCV to the view's checks and bound the slew at its inputs
# The view's setup and hold values hold for an ideal edge at the pin. At SS a
# cluster X-net input check grew from 72 ps at no slew to 107 ps at 179 ps,
# so every data input of the cluster gets a slew limit that the slice's
# repair and sign-off's electrical check then keep, within which the values
# stay a few ps apart. An empty max_slew writes no limit.
# write_timing_model gives each output the latest clock-to-output, which
# holds for setup. The fast and typical views serve hold at the top, so
# their arcs are lowered to the earliest one. The slice read hold from
# cluster 1's up_flit outputs 15 ps better than flat timing, 9 ps of it from
# this (flat-timing-5).
# Delete the view when a check has no measured OCV or nothing was corrected,
# so that make does not take an uncorrected view for a finished one.
proc correct_view {file_name ocv max_slew {earliest 0}} {
  set file [open $file_name]
  set view [read $file]
  close $file
  set patched 0
  set limited 0
  set largest 0.0
  set lowered 0
  set lowest 0.0
  set faults {}
  set pieces {}
  set at 0
  foreach {whole name} [regexp -all -inline -indices {\n    pin\("([^"]+)"\) \{} $view] {
    set start [lindex $whole 0]
    set end [string first "\n    \}" $view $start]
    set pin [string range $view {*}$name]
    set block [string range $view $start $end]
    if {$max_slew ne "" && [regexp {direction : input;} $block] && $pin ne "clk"} {
      regsub {direction : input;} $block "direction : input;\n      max_transition : $max_slew;" block
      incr limited
    }
    if {$earliest && [regexp {direction : output;} $block] && [dict exists $::output_arrivals $pin]} {
      foreach {table edge} {cell_rise rise cell_fall fall} {
        set arrivals [dict get $::output_arrivals $pin]
        if {![dict exists $arrivals $edge min] || ![dict exists $arrivals $edge max]} {
          lappend faults "no $edge clock-to-output of $pin"
          continue
        }
        set lower [expr {[dict get $arrivals $edge max] - [dict get $arrivals $edge min]}]
        set value [string first "${table}(" $block]
        if {$value < 0} continue
        set open [expr {[string first {values("} $block $value] + 8}]
        set close [expr {[string first {")} $block $open] - 1}]
        set values [lmap number [split [string range $block $open $close] ,] {format %.5f [expr {$number - $lower}]}]
        set block [string replace $block $open $close [join $values ,]]
        set lowest [expr {max($lowest, $lower)}]
        incr lowered
      }
    }
    foreach check {setup hold} {
      set arc [string first "timing_type : ${check}_rising;" $block]
      if {$arc < 0} continue
      foreach edge {rise fall} {
        set value [string first "${edge}_constraint(scalar)" $block $arc]
        if {$value < 0} continue
        if {![dict exists $ocv $pin $edge $check]} {
          lappend faults "no inside OCV for the $edge $check check of $pin"
          continue
        }
        set open [expr {[string first {values("} $block $value] + 8}]
        set close [expr {[string first {")} $block $open] - 1}]
        set margin [dict get $ocv $pin $edge $check]
        set largest [expr {max($largest, $margin)}]
        set block [string replace $block $open $close \
          [format %.5f [expr {[string range $block $open $close] + $margin}]]]
        incr patched
      }
    }
    lappend pieces [string range $view $at [expr {$start - 1}]] $block
    set at [expr {$end + 1}]
  }
  lappend pieces [string range $view $at end]

  # Report the corrections
  set report "View $file_name: inside OCV added to $patched checks, at most [format %.1f $largest] ps"
  if {$max_slew ne ""} {
    append report "; slew limit of $max_slew ps on $limited inputs"
  }
  puts $report
  if {$earliest} {
    puts "View $file_name: $lowered clock-to-output tables lowered to the earliest path, at most [format %.1f $lowest] ps"
  }
  if {!$patched} {
    lappend faults "no check found"
  }
  if {$max_slew ne "" && !$limited} {
    lappend faults "no input found"
  }
  if {$earliest && !$lowered} {
    lappend faults "no clock-to-output found"
  }
  if {[llength $faults]} {
    file delete $file_name
    set shown [join [lrange $faults 0 2] ", "]
    if {[llength $faults] > 3} {
      append shown " and [expr {[llength $faults] - 3}] more"
    }
    error "view $file_name was not corrected and is deleted: $shown"
  }
  set file [open $file_name w]
  puts -nonewline $file [join $pieces ""]
  close $file
}
