# Slice wire parasitics of the clock nets

# Set each routing layer to the figures of the clock nets
# The tree's wires have double spacing and few neighbours, so with the
# figures of all nets they still read 16% more capacitance than extraction.
# These are the same fit over the 615 clock nets alone. M7 keeps the figure
# of all nets, since the trees run there for a micron or two. layer_rc_fit.tcl
# wrote them.
set_layer_rc -layer M2 -resistance 2.7963E-02 -capacitance 1.4217E-01
set_layer_rc -layer M3 -resistance 2.3733E-02 -capacitance 1.3635E-01
set_layer_rc -layer M4 -resistance 1.7334E-02 -capacitance 1.2482E-01
set_layer_rc -layer M5 -resistance 1.5374E-02 -capacitance 1.1064E-01
set_layer_rc -layer M6 -resistance 1.3106E-02 -capacitance 2.0978E-01
set_layer_rc -layer M7 -resistance 1.0998E-02 -capacitance 1.3875E-01
