# Slice ECO provision

# Tighten the grant endpoints for the repairs
# The first ECO gates the stage-2 grants and costs their endpoints about 30
# ps (eco-6), so the base keeps 120 ps of setup slack there (specification,
# ECO provisions). Each repair stage therefore sees 120 ps more setup
# uncertainty at the clock pins of the registers that a grant loads: the
# arbiters' masks, the wormhole locks, the outputs that each head took and
# the stage-2 buffer pointers. Sign-off and the hold lists read the plain
# constraints.
#
# The tightening is on only with SLICE_ECO_PROVISION=1. In the run of
# 60a5cd9 it kept 152.6 ps there, but the placement it led to gave cluster 3
# a clock branch that stood later at FF than at SS, and the slice missed
# hold at that cluster's X-net inputs with and without the spine balancing
# (the runs of 60a5cd9 and 7213690). On the flow of 8b1f7ac and later it
# kept 167.5 and 138.6 ps on the base (provision-trial-2 on cluster-make-5,
# and the build from an empty folder at d711d6f). The first slice passed
# sign-off; the second missed setup by 3.9 ps at an X-net input and the port
# registers' clock spread by 4.1 ps (slice-signoff-19), where the same build
# without it missed setup by 0.24 ps alone (slice-signoff-18). So it stays
# off by default.
if {$::env(SLICE_ECO_PROVISION) ne "1"} {
  puts "provision: grant endpoints not tightened (SLICE_ECO_PROVISION is not 1)"
  return
}
set provision_pins {}
foreach pattern {u_router_stage2.g_arbiter* u_router_stage2.locked_q* u_router_stage2.g_request*
                 u_router_stage2.g_input*.u_buffer.read_q* u_router_stage2.g_input*.u_buffer.count_q*} {
  foreach inst [get_cells -quiet $pattern] {
    if {[string match SDF* [get_property $inst ref_name]]} {
      lappend provision_pins [get_pins -of_objects $inst -filter "name == CLK"]
    }
  }
}
if {![llength $provision_pins]} { error "no grant endpoint found for the ECO provision" }
set_clock_uncertainty -setup [expr {35 + 120}] $provision_pins
puts "provision: 120 ps of setup kept at [llength $provision_pins] grant endpoints"
