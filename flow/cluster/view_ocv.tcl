# Timing view corrections

# Slews of the views' check tables, in ps
# From an ideal edge to the cluster's input slew limit. The views' users
# time a pin driven faster or slower than these by the table's end values
# and slope.
set view_slews {0 5 10 20 40}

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
# With slews given, each input's setup and hold are also measured, without
# derates, at every slew of that list and at the reference slew at which the
# view is then written; what each check gains or loses against the
# reference is left in ::slew_offsets for correct_view, which writes the
# checks as tables over the input's transition (see there).
proc measure_port_ocv {inputs outputs memory {slews {}} {reference 0}} {
  set ::output_arrivals {}
  set ::slew_index $slews
  set ::slew_offsets {}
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

  # Measure each input's checks at the tables' slews
  # The derates are nominal after the loop above. A check's offset at a slew
  # is the slack at the reference less the slack there, which is what the
  # constraint grows by.
  if {[llength $slews]} {
    set ports_in {}
    foreach {clock ports} $inputs {
      lappend ports_in {*}$ports
    }
    set measured {}
    foreach slew [lsort -unique -real [concat $slews [list $reference]]] {
      set_input_transition $slew $ports_in
      foreach port $ports_in {
        foreach edge {rise fall} {
          foreach side {max min} {
            set paths [find_timing_paths -${edge}_from $port -path_delay $side]
            if {[llength $paths]} {
              dict set measured [get_name $port] $edge [dict get {max setup min hold} $side] $slew \
                [sta::time_sta_ui [[lindex $paths 0] slack]]
            }
          }
        }
      }
    }
    set_input_transition 0 $ports_in
    dict for {port edges} $measured {
      dict for {edge checks} $edges {
        dict for {check by_slew} $checks {
          set at_reference [dict get $by_slew $reference]
          dict set ::slew_offsets $port $edge $check \
            [lmap slew $slews {expr {$at_reference - [dict get $by_slew $slew]}}]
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
proc measure_inside_ocv {{slews {}} {reference 0}} {
  create_clock -name core_clk -period 1176 [get_ports clk]
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  set inputs [get_ports -filter "direction == input" {rst_n instr_* row_* dn_* up_* xnet_*}]
  set outputs [get_ports -filter "direction == output" {up_* dn_* xnet_*}]
  return [measure_port_ocv [list core_clk $inputs] [list core_clk $outputs] fakeram7_256x32 $slews $reference]
}

# Add the inside OCV to the view's checks and bound the slew at its inputs
# write_timing_model writes each check as one value, for the transition set
# on the input when it runs. The checks follow the transition: at SS a
# cluster X-net input's setup grew from 72 ps at no slew to 107 ps at 179 ps,
# and at FF the cluster's hold checks at 40 ps stood 4 to 11 ps below those
# for an ideal edge, so that a slice timed on them read hold at a cluster
# pin driven at 6 ps about 3 ps better than flat timing did. With slew
# offsets measured (measure_port_ocv), each check is written as a table over
# the constrained pin's transition, so that the top reads it at the slew it
# gives the pin. The inputs of a view written with a max_slew get that slew
# limit, which the slice's repair and sign-off's electrical check keep
# inside the tables; an empty max_slew writes no limit.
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
  set tabled 0
  set spread 0.0
  set tables [expr {[llength $::slew_index] > 0}]
  set index [join [lmap slew $::slew_index {format %.5f $slew}] ", "]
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
        set checked [expr {[string range $block $open $close] + $margin}]
        if {!$tables} {
          set block [string replace $block $open $close [format %.5f $checked]]
          incr patched
          continue
        }
        if {![dict exists $::slew_offsets $pin $edge $check]} {
          lappend faults "no slew offsets for the $edge $check check of $pin"
          continue
        }
        set offsets [dict get $::slew_offsets $pin $edge $check]
        set values [join [lmap offset $offsets {format %.5f [expr {$checked + $offset}]}] ", "]
        set spread [expr {max($spread, [tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets])}]
        set head [expr {$value + [string length "${edge}_constraint(scalar) \{"]}]
        set indent [string range $block [expr {$head + 1}] [expr {$open - 9}]]
        set block [string replace $block $value $close \
          "${edge}_constraint(constraint_slew) \{\n${indent}index_1(\"$index\");\n${indent}values(\"$values"]
        incr patched
        incr tabled
      }
    }
    lappend pieces [string range $view $at [expr {$start - 1}]] $block
    set at [expr {$end + 1}]
  }
  lappend pieces [string range $view $at end]

  # Add the checks' table template ahead of the first one
  if {$tables} {
    set first [string first "\n  lu_table_template(" [lindex $pieces 0]]
    if {$first < 0} {
      lappend faults "no table template to add the checks' one to"
    } else {
      lset pieces 0 [string replace [lindex $pieces 0] $first $first \
        "\n  lu_table_template(constraint_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"]
    }
  }

  # Report the corrections
  set report "View $file_name: inside OCV added to $patched checks, at most [format %.1f $largest] ps"
  if {$max_slew ne ""} {
    append report "; slew limit of $max_slew ps on $limited inputs"
  }
  puts $report
  if {$tables} {
    puts "View $file_name: $tabled checks written as tables over the input transition ($index ps), each spanning at most [format %.1f $spread] ps"
  }
  if {$earliest} {
    puts "View $file_name: $lowered clock-to-output tables lowered to the earliest path, at most [format %.1f $lowest] ps"
  }
  if {!$patched} {
    lappend faults "no check found"
  }
  if {$tables && $tabled != $patched} {
    lappend faults "[expr {$patched - $tabled}] checks left without a table"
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
