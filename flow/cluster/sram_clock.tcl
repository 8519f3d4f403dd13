# SRAM clock taps on the global route's parasitics: procedures
#
# The clock tree stage hangs each SRAM clock pin, through a BUFx4 of its own,
# on the register tree net that brings the pin nearest the flops' mean
# arrival (cts.tcl). It judges on placement parasitics with every clock wire
# taken on M5. Global routing puts the clock on M4 to M6, and the long nets
# near the root then carry more resistance: a leaf far from its driver can
# arrive 50 ps later than the estimate said, and its wire delay does not
# scale between corners as the cells do. An SRAM hung below such a leaf is
# then clocked after the flops, by more at FF than at SS, and the paths from
# the X-net inputs into its data pins, which need 50 ps of hold, miss hold
# at FF.
#
# The stage sramclk.tcl measures every SRAM clock pin and every tree net at
# each corner loaded, on the global route's parasitics, and moves the
# buffer's input to the tree net, driven within reach, that brings the pin
# nearest the flops' mean at the worse of the corners. Port budgets count
# from that mean (at_mean_arrival in the constraints), so it is the point at
# which setup into an SRAM at SS and hold at FF keep the balance that
# placement gave them.

# The nets of the ungated register tree, each as {net driver x y}
# Trees behind the leaf clock gates are left out, because the SRAM clocks are
# never gated, and so are the SRAM buffers' own nets.
proc sram_tree_nets {} {
  set block [ord::get_db_block]
  set tree {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sram_clock_buffer_* [$inst getName]]} continue
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend tree [list $net [$inst getName] $x $y]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        # Dummy loads that balance the tree drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $tree
}

# The rising clock arrival at a pin, in ps, as {corner time}
# The time is midway between the early and the late arrival, as the
# constraints' mean arrival counts it.
proc sram_corner_arrivals {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "sram_clock: no pin $name" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} { error "sram_clock: no core_clk arrival at $name" }
  set found {}
  dict for {corner seconds} [dict get $times core_clk] {
    dict set found $corner [expr {$seconds * 1e12}]
  }
  foreach corner $::corners {
    if {![dict exists $found $corner]} { error "sram_clock: no $corner arrival at $name" }
  }
  return $found
}

# The driver instance of a net
proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "sram_clock: net [$net getName] has no driver"
}

# How far an SRAM's arrival stands from the mean, at the worse corner
proc sram_offset {arrivals means} {
  set worst 0.0
  foreach corner $::corners {
    set worst [expr {max($worst, abs([dict get $arrivals $corner] - [dict get $means $corner]))}]
  }
  return $worst
}

# Move each SRAM's clock buffer to the tree net that brings its pin nearest
# the mean. The buffer's stage (its input wire, the cell and the wire to the
# pin) is taken to add at each corner what it adds now. A buffer stays where
# another net would bring its pin less than 1 ps nearer. Returns the number
# of buffers moved; timing must be current on the parasitics.
proc sram_retap {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  sta::worst_slack_cmd max
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  puts "sram_clock: flops' mean arrival [join [lmap corner $::corners {format "%s %.1f ps" $corner [dict get $means $corner]}] {, }]"
  set tree [sram_tree_nets]
  set cache {}
  set moved 0
  foreach memory [memories] {
    set clk [$memory findITerm clk]
    set buffer [sram_net_driver [$clk getNet]]
    if {![string match sram_clock_buffer_* [$buffer getName]]} {
      error "sram_clock: [$memory getName] is clocked by [$buffer getName], not by its own buffer"
    }
    set input [$buffer findITerm A]
    set current [$input getNet]
    set source [sram_net_driver $current]
    set at_pin [sram_corner_arrivals [$memory getName]/clk]
    set at_source [sram_corner_arrivals [$source getName]/Y]
    set stage {}
    foreach corner $::corners {
      dict set stage $corner [expr {[dict get $at_pin $corner] - [dict get $at_source $corner]}]
    }
    set now [sram_offset $at_pin $means]
    lassign [$clk getAvgXY] found x y
    set best $now
    set chosen $current
    set predicted $at_pin
    foreach candidate $tree {
      lassign $candidate net driver driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
      if {![dict exists $cache $driver]} {
        dict set cache $driver [sram_corner_arrivals $driver/Y]
      }
      set guess {}
      foreach corner $::corners {
        dict set guess $corner [expr {[dict get $cache $driver $corner] + [dict get $stage $corner]}]
      }
      set offset [sram_offset $guess $means]
      if {$offset < $best && $offset < $now - 1.0} {
        set best $offset
        set chosen $net
        set predicted $guess
      }
    }
    set line [format "sram_clock: %s at %s, %.1f ps off the mean" [$memory getName] \
      [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $at_pin $corner]}] {, }] $now]
    if {$chosen ne $current} {
      $input disconnect
      $input connect $chosen
      incr moved
      append line [format "; moved from %s to %s, expected %s, %.1f ps off" [$current getName] [$chosen getName] \
        [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $predicted $corner]}] {, }] $best]
    }
    puts $line
  }
  return $moved
}

# Report each SRAM clock pin's arrival against the mean
proc sram_report {} {
  sta::worst_slack_cmd max
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  foreach memory [memories] {
    set at_pin [sram_corner_arrivals [$memory getName]/clk]
    puts [format "sram_clock: %s at %s against the mean at %s, %.1f ps off" [$memory getName] \
      [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $at_pin $corner]}] {, }] \
      [join [lmap corner $::corners {format "%s %.1f" $corner [dict get $means $corner]}] {, }] \
      [sram_offset $at_pin $means]]
  }
}
