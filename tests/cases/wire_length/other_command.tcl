set_layer_rc -layer Metal2 -resistance 2.5e-03 -capacitance 1.7e-04
set_layer_rc -layer Metal3 -resistance 1.5e-03 -capacitance 1.8e-04
set_layer_rc -layer Metal4 -resistance 6.3e-04 -capacitance 1.7e-04
set_layer_rc -layer Metal5 -resistance 6.8e-04 -capacitance 8.6e-05
set_wire_rc -signal -resistance 2.1e-03 -capacitance 1.7e-04
estimate_parasitics -placement
