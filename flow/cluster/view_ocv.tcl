# Cluster view corrections

# Measure the OCV inside the cluster from each input
# write_timing_model leaves the derates out, so every setup and hold value of
# the view lacks 5% of the data and clock paths behind its pin. Each input's
# worst slack is taken with and without the derates, against a plain clock
# with no reference pin, and the difference is added to that input's checks
# once the view is written. The caller has read the parasitics.
# The outputs' clock-to-output is measured in the same session without
# derates and left in ::output_arrivals for correct_view.
proc measure_inside_ocv {} {
  set ::output_arrivals {}
  create_clock -name core_clk -period 1176 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  set_load 4 [all_outputs]
  set inputs [get_ports -filter "direction == input" {rst_n instr_* row_* dn_* up_* xnet_*}]
  set_input_delay 0 -clock core_clk $inputs

  set slacks {}
  foreach {label early late memory_early memory_late} {derated 0.95 1.05 0.90 1.10 nominal 1.0 1.0 1.0 1.0} {
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late $late -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late $late -net_delay
    set_timing_derate -early $memory_early -cell_delay [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late $memory_late -cell_delay [get_lib_cells */fakeram7_256x32]
    foreach port $inputs {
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

  # Measure each output's earliest and latest clock-to-output
  set outputs [get_ports -filter "direction == output" {up_* dn_* xnet_*}]
  set_output_delay 0 -clock core_clk $outputs
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [find_timing_paths -${edge}_to $port -path_delay $side]
        if {[llength $paths]} {
          dict set ::output_arrivals [get_name $port] $edge $side [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
        }
      }
    }
  }

  unset_output_delay -clock core_clk $outputs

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
  unset_input_delay -clock core_clk $inputs
  return $ocv
}

# Add the inside OCV to the view's checks and bound the slew at its inputs
# The view's setup and hold values hold for an ideal edge at the pin. At SS an
# X-net input check grew from 72 ps at no slew to 107 ps at 179 ps, so every
# data input gets a slew limit that the slice's repair and sign-off's
# electrical check then keep, within which the values stay a few ps apart.
# write_timing_model gives each output the latest clock-to-output, which
# holds for setup. The fast and typical views serve hold at the top, so
# their arcs are lowered to the earliest one. The top read hold from cluster 1's up_flit
# outputs 15 ps better than flat timing, 9 ps of it from this (flat-timing-5).
proc correct_view {file_name ocv max_slew {earliest 0}} {
  set file [open $file_name]
  set view [read $file]
  close $file
  set patched 0
  set limited 0
  set largest 0.0
  set lowered 0
  set lowest 0.0
  set pieces {}
  set at 0
  foreach {whole name} [regexp -all -inline -indices {\n    pin\("([^"]+)"\) \{} $view] {
    set start [lindex $whole 0]
    set end [string first "\n    \}" $view $start]
    set pin [string range $view {*}$name]
    set block [string range $view $start $end]
    if {[regexp {direction : input;} $block] && $pin ne "clk"} {
      regsub {direction : input;} $block "direction : input;\n      max_transition : $max_slew;" block
      incr limited
    }
    if {$earliest && [regexp {direction : output;} $block] && [dict exists $::output_arrivals $pin]} {
      foreach {table edge} {cell_rise rise cell_fall fall} {
        set arrivals [dict get $::output_arrivals $pin]
        if {![dict exists $arrivals $edge min] || ![dict exists $arrivals $edge max]} {
          error "no $edge clock-to-output of $pin"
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
    if {[dict exists $ocv $pin]} {
      foreach check {setup hold} {
        set arc [string first "timing_type : ${check}_rising;" $block]
        if {$arc < 0} continue
        foreach edge {rise fall} {
          set value [string first "${edge}_constraint(scalar)" $block $arc]
          if {$value < 0 || ![dict exists $ocv $pin $edge $check]} continue
          set open [expr {[string first {values("} $block $value] + 8}]
          set close [expr {[string first {")} $block $open] - 1}]
          set margin [dict get $ocv $pin $edge $check]
          set largest [expr {max($largest, $margin)}]
          set block [string replace $block $open $close \
            [format %.5f [expr {[string range $block $open $close] + $margin}]]]
          incr patched
        }
      }
    }
    lappend pieces [string range $view $at [expr {$start - 1}]] $block
    set at [expr {$end + 1}]
  }
  lappend pieces [string range $view $at end]
  set file [open $file_name w]
  puts -nonewline $file [join $pieces ""]
  close $file
  puts "View $file_name: inside OCV added to $patched checks, at most [format %.1f $largest] ps;\
    slew limit of $max_slew ps on $limited inputs"
  if {$earliest} {
    puts "View $file_name: $lowered clock-to-output tables lowered to the earliest path, at most [format %.1f $lowest] ps"
  }
  if {!$patched || !$limited || ($earliest && !$lowered)} {
    error "view $file_name was not corrected"
  }
}
