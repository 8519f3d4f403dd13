# Slice wire parasitics for the global-route estimate

# Set each routing layer to the figures of extraction
# On the routed slice the platform's figures read 19% more capacitance and
# 21% more resistance than extraction. These are a least-squares fit of each
# net's extracted capacitance and resistance to its guide length on each
# layer (slice-route-2, 16,490 nets), so they also carry the detours of
# detailed routing. Units are kohm/um and fF/um. M1 and the vias keep the
# platform's figures. layer_rc_fit.tcl wrote them.
set_layer_rc -layer M2 -resistance 3.0020E-02 -capacitance 1.3992E-01
set_layer_rc -layer M3 -resistance 3.2216E-02 -capacitance 1.2845E-01
set_layer_rc -layer M4 -resistance 1.8581E-02 -capacitance 1.4884E-01
set_layer_rc -layer M5 -resistance 1.9267E-02 -capacitance 1.5493E-01
set_layer_rc -layer M6 -resistance 1.1325E-02 -capacitance 1.7905E-01
set_layer_rc -layer M7 -resistance 1.0998E-02 -capacitance 1.3875E-01
