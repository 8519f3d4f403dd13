# Netlist and estimated parasitics of a placed level

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(EXPORT_DIR)

# Read the slow corner for the units
source $platform/liberty_suppressions.tcl
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Write the netlist and the placement estimate
# ASAP7 has one RC set, so the one estimate stands for both corners.
read_db $::env(EXPORT_DB)
source $platform/setRC.tcl
write_verilog $out/final.v
estimate_parasitics -placement -spef_file $out/estimated.spef
puts "export: [llength [[ord::get_db_block] getInsts]] instances written"
