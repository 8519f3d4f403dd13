# Cluster power grid

set previous floorplan
source [file dirname [info script]]/setup.tcl

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid up to M6
# The M6 straps become the supply pins, so the slice joins them from M7.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -pitch $strap_pitch \
    -width [dict get $strap($layer) width] -spacing [dict get $strap($layer) spacing] \
    -offset [dict get $strap($layer) offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAM rails
# fakeram7_256x32 has its VDD and VSS rails on M4 across its full width. The
# M5 straps run over it, so vias from M4 to M5 connect it.
define_pdn_grid -macro -name memories -cells fakeram7_256x32 -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Check every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
