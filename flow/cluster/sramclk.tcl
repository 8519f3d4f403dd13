# Cluster SRAM clocks on the global route's parasitics
# See sram_clock.tcl. Each pass moves the SRAM clock buffers, routes the moved
# nets again and measures; the last pass moves nothing and reports. The
# global routing stage that follows routes the block afresh, so no repair
# runs in this session on the edited nets.

set previous repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/sram_clock.tcl
source $platform/setRC.tcl
read_constraints

# Route globally as the next stage does
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route

estimate_parasitics -global_routing
for {set pass 1} {$pass <= 4} {incr pass} {
  puts "sram_clock: pass $pass"
  global_route -start_incremental
  set moved [sram_retap 30]
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$moved} break
}
if {$moved} { sram_report }

write_db $build/sramclk.odb
