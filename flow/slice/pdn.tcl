# Slice power grid

set build $::env(SLICE_BUILD)
read_db $build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of the top-level rows
# The M7 straps are the slice's supply pins, where the chip's M8 straps drop
# onto them.
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# V6 cuts of pdngen's arrays stand 34 nm apart, where the rules want 45.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the clusters at their M6 pins
# The M7 straps run on over each cluster and drop onto its M6 straps. The
# top's own M5 and M6 straps stop half a micron short of a cluster, clear of
# its edge pins on those layers.
define_pdn_grid -name cluster -voltage_domains CORE -macro -cells pea_cluster \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the staging banks at their M4 pins from the M5 straps above them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M4 M5}

# Build and check
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
